.. ---------------------------------------------------------------------------
.. 14_clock_structure.rst : clock structure from the floorplan, release 1.6
.. ---------------------------------------------------------------------------

===================================================
Run 14: clock structure from the floorplan, started
===================================================

1 Design
========

Release 1.6 is to replace the top of the ``clk`` tree, which the tree
builder chose in release 1.5, by a trunk derived from the floorplan, and to
size each lane gate so that it drives its stage gates without the buffer
level below it. Release 1.5 stays the signed-off base and is rebuilt from
commit 1ea92ff. This record holds what was done towards 1.6 so far. No 1.6
layout was routed or signed off, and no flow setting, constraint, RTL or
limit has changed.

2 Release 1.5 rebuilt
=====================

The three 1.5 layouts were built again from an empty build folder at commit
ea99c70, whose flow, constraints and RTL equal 1ea92ff's. Sign-off's timing,
electrical and clock groups (``make quick-signoff``) give the 1.5 figures
exactly, as the following table shows.

=================================  ===========  ===========  ===========
Figure (quick sign-off, SS)        800 MHz      1 GHz        Four lanes
=================================  ===========  ===========  ===========
Setup, functional mode             +114.8 ps    +108.6 ps    +126.4 ps
Mean arrival of ``clk``            304.5 ps     356.7 ps     361.5 ps
Mean arrival of ``cfg_clk``        331.0 ps     377.1 ps     379.6 ps
Mean arrival of ``clk`` at FF      160.1 ps     187.7 ps     191.8 ps
Mean arrival of ``cfg_clk`` at FF  167.3 ps     190.3 ps     191.9 ps
Final hold at FF (flow)            13.4 ps      8.8 ps       11.4 ps
=================================  ===========  ===========  ===========

The trunk therefore does not move between two builds of the same inputs.
Its run-to-run difference of up to 50 ps in run 13 came from changed inputs,
and the pair of builds that differ by a change the trunk should not see was
not made in this run.

3 First probes of the lane gates
================================

Three clock tree builds were made on the release's placed database, each
followed by the mean arrival of ``clk`` at the registers with placement
parasitics (the clock stage's estimate, not sign-off's figure).

=====  ==========================================  ===========  ===========  ==============
Probe  Change                                      Mean, SS     Mean, FF     Tree latency
=====  ==========================================  ===========  ===========  ==============
e0     none (release 1.5's tree)                   316.0 ps     166.0 ps     312 to 348 ps
e1     lane gates ICGx4, builder unchanged         340.0 ps     174.0 ps     334 to 371 ps
e2     lane gates ICGx4, their nets left unbuilt   825.7 ps     471.9 ps     442 to 915 ps
=====  ==========================================  ===========  ===========  ==============

A larger lane gate alone made the tree 24 ps later, because the builder
still clusters the gate's loads under buffers and balances the rest of the
tree to the later branch. Leaving the lane gates' output nets to the gate
alone (``-clk_nets`` without them) left every register that hangs directly
on a lane gate unbuffered, with slews up to 2.2 ns, and the trees built on
the listed nets were not balanced against each other (skew 473 ps). A lane
gate's net holds registers as well as stage gates, so sizing the gate to
drive its stage gates needs that net split first: the stage gates on the
gate's own net, its registers behind a buffer of their own. That split and
the trunk were not built in this run.

4 Not done or not checked
=========================

* No 1.6 structure was built: no trunk, no split lane gate nets, no
  balance at the leaves, no memory lead derivation. The targets of 1.6 are
  all open, and the three mean-arrival rows stay in ``signoff/pending``.
* The measurement of release 1.5 by class, level, port register, hold
  buffer unit and memory lead was started on the rebuilt databases but is
  not recorded here.
* No sign-off of any 1.6 build and no release run were made.
