.. ---------------------------------------------------------------------------
.. spec.rst : fpc block specification
.. ---------------------------------------------------------------------------

==============================================
fpc floating-point result checker
==============================================

1 Design
========

The fpc block checks the floating-point results of one emulated accelerator, and
the trace chip carries eight instances. The accelerator's operations arrive in
issue order on a 128-bit issue stream and its observed results arrive in any order
on a 48-bit retirement stream. The block recomputes each result, compares
it with the observed one and sends a verdict on a 32-bit stream. Ports, words and
registers are specified in the interface document (doc/interface.rst).

Three kinds of operation are checked, as the following table shows.

=============================  ====================  ==================  ========================================
Opcode                         Operands              Result              Passes when
=============================  ====================  ==================  ========================================
DOT_BF16                       1 to 512 BF16 pairs   FP32 sum of pairs   within DOT_THRESHOLD ULP, flags ignored
FMA_FP32                       a, b, c in FP32       FP32 a x b + c      bit for bit, with flags
CVT_BF16, CVT_E4M3, CVT_E5M2   a in FP32             BF16, E4M3, E5M2    bit for bit, with flags
=============================  ====================  ==================  ========================================

Each reference result is formed by adding the record's terms exactly into a
192-bit fixed-point window and rounding once. This is the exact accumulation with
one final rounding and a conservative width check described in the research report
"Kann eine späte Rundung die FP32-Akkumulation ersetzen?" (sections "Zwei
unterschiedliche Rechenverträge" and "Der numerische Vorfilter bestimmt die nötige
Breite"). The report's prototypes read the operands twice, once to find the
exponent range and once to accumulate (section "Was die vollständigen RTL-Kerne
enthalten"). Here ingest finds the window position while the operands stream in,
so they are read once. A dot product rounded once differs in general from one
rounded after each step, and the accelerator hides its order of accumulation, so
dot products pass within a threshold while FMAs and converts must match bit for
bit.

The block is one flat macro in ASAP7 with a core clock of 800 MHz at the SS corner
(0.63 V, 100 C). It holds about 50,000 placed cells and six SRAMs: three lane
queues, the mismatch log, and the issue and retirement tables. The level, its top
module and its sign-off configuration are all named ``fpc``.

The lane count is the parameter ``LANES`` of the top, which takes its value from
the size package ``fpc_size`` that the design file selects. It is 3 in the
released block and 4 in the four-lane derivative of section 13. Values from 3 to
5 are accepted, and the first synthesis selected the one whose estimated placed
cell count lies nearest 50,000. The estimate is

   N_placed = N_synth (1 + g) + 5 (138 (LANES + 1) + 288)

where g is the growth seen at the first placement and the last term allows five
hold buffers for each SRAM input. A 256x128 macro has 138 inputs besides its clock
and a 128x64 macro has 144, so at three lanes the term is 4,200 cells. The counts
are recorded in the run record "Lane count from the first synthesis"
(runs/lane_count.rst), and the estimates are given in the following table.

=====  ===========  ===========  ============  ===========
LANES  Synthesis    Placed       Hold buffers  Estimate
=====  ===========  ===========  ============  ===========
3      43,530       48,490       4,200         52,700
4      52,030       57,940       4,890         62,830
5      60,530       67,430       5,580         73,010
=====  ===========  ===========  ============  ===========

The growth g was 11.4% at four lanes, and each lane adds one queue and about 8,500
synthesized cells. The estimate overstates the layouts: the released block has
48,499 placed cells, and the four-lane derivative's first full pass counted 58,315,
so the estimate for four lanes is corrected to about 58,300 (section 13.4).


2 Data flow and pipeline
========================

2.1 Units
---------

Each unit below is one module in its own file. SRAMs, clock gates and
synchronizers stand behind wrappers.

=========================  ==================================================================
Unit                       Function
=========================  ==================================================================
``fpc_ingest``             issue port register and skid buffer, record checks, largest term
                           exponent, lane choice, queue writes, issue table, busy tags
``fpc_lane``               record launch, metadata prefetch, queue reads, two 8x8 multipliers,
                           two aligners, 192-bit accumulator with truncation count
``fpc_round``              choice among finished lanes, magnitude and leading-zero count,
                           normalization, rounding, special values and flags
``fpc_retire``             retirement port register and skid buffer, retirement table
                           writes, tag state
``fpc_compare``            pairing, ULP distance, verdict, mismatch log writes
``fpc_regs``               registers and counters in the core domain, mismatch log reads
``fpc_cfg_port``           register port flops and handshake on ``cfg_clk``
``fpc_sram_sp_256x128``    single-port SRAM wrapper (lane queues, mismatch log)
``fpc_sram_1r1w_128x64``   1R1W SRAM wrapper (issue and retirement tables)
``fpc_clock_gate``         integrated clock gate wrapper
``fpc_sync``               two-flop synchronizer wrapper
=========================  ==================================================================

2.2 Record flow
---------------

Both stream ports have a registered ready in front of a skid buffer of four
entries. A beat that must wait may already have been taken into the buffer, where
it is held until it can take effect, and ready falls once the buffer is full.

Ingest chooses a lane at a record's first beat and writes the beats into that
lane's queue. The lane chosen is the least occupied one whose tag list has room
and whose queue is not full.
The window top ``etop`` is known a few cycles after the last beat. Ingest then
writes the record's metadata (opcode, mode, beat count, last tkeep, ``etop``,
malformed bit) into the issue table at the record's tag and pushes the tag onto the
lane's tag list. The lane launches the record as soon as the tag is pushed, without
waiting for the retirement, so queue space is freed by the lanes alone.

Each lane keeps its records in issue order in a 16-entry tag list in flops. While
one record accumulates, the lane reads the next record's metadata from the issue
table, so records run back to back without a bubble. A dot product feeds two pairs
a cycle. An FMA feeds its product as nine 8x8 partial products and its addend as a
tenth term, two terms a cycle, so it holds the lane five cycles. A convert takes
one term and one cycle.

The lane pipeline has one stage for each step, as listed below.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
1      queue read (address and enable registered into the macro)
2      registered queue output, two-beat prefetch buffer
3      two 8x8 multiplies and the shift distance of each term
4      alignment of both terms into the 192-bit window
5      accumulate
=====  ==========================================================================

The accumulate adds two aligned terms into the registered 192-bit two's-complement
sum with full carry propagation in one cycle, so that a record's beats accumulate
back to back and the result check reads a settled sum. Bits shifted out below the
window are counted as described in section 3.3. This path sets the clock frequency
in each lane.

The rounder takes one finished lane at a time, turns its sum into a reference
result and hands it to the compare unit with a fixed latency and no back-pressure.
The compare unit pairs the reference with the observed result, in whichever order
the two arrive, and sends the verdict (section 4).


3 Arithmetic
============

3.1 Operands and terms
----------------------

Operands are FP32 or BF16. Subnormal operands read as zeros of their sign when the
record's mode selects flush-to-zero, and no flag is raised for them. For a finite
nonzero operand x the exponent e(x) is the biased exponent less 127 for a normal
and -126 for a subnormal. The integer significand m(x) has 24 bits for FP32 and 8
bits for BF16, with the hidden bit set for normals, so that x = (-1)^s m 2^(e-23)
for FP32 and x = (-1)^s m 2^(e-7) for BF16.

Each record is a set of terms, and each term's magnitude lies below 2^T for the
top exponent T given in the following table.

========  ======================================  ========================  =============
Opcode    Term                                    Value                     T
========  ======================================  ========================  =============
DOT_BF16  each valid pair, both finite nonzero    m_a m_b 2^(e_a+e_b-14)    e_a + e_b + 2
FMA_FP32  product a x b                           m_a m_b 2^(e_a+e_b-46)    e_a + e_b + 2
FMA_FP32  addend c                                m_c 2^(e_c-23)            e_c + 1
CVT_*     operand a                               m_a 2^(e_a-23)            e_a + 1
========  ======================================  ========================  =============

Zero, infinite and NaN operands give no term. The window top ``etop`` is the
largest T over the record's terms, and 0 when the record has none. T ranges from
-250 (two subnormal operands) to 256 (two operands of the largest exponent), so
``etop`` fits a signed 10-bit field.

3.2 Window
----------

The sum S is a 192-bit two's-complement number whose bit k weighs 2^(etop - 180 + k),
and the floor unit is w = 2^(etop - 180). Bit 191 is the sign, bits 190 to 180 are
eleven guard bits, and a term's leading bit lies at or below bit 179.

The guard bits follow from the longest dot product. Each BF16 significand product
lies below 4, so 512 products lie below 2^11 times the unit of the largest product
exponent. Because T already includes the factor 4, the sum of 512 terms lies below
2^(etop + 9), which reaches bit 188 and leaves bits 189 and 190 as margin. An FMA
sum lies below 2^(etop + 1).

The 180 bits below the top hold a dot product exactly while its terms' exponents
spread over no more than 164 bits (180 less the 16 bits of a BF16 product). The
report cited in section 1 found 109 to 117 bits necessary for its widely spread
data under a comparable width check (section "Der numerische Vorfilter bestimmt die
nötige Breite"), so the floor is reached only by sums with very wide spread or deep
cancellation. The same 180 bits hold an FMA product (48 bits) and an addend (24
bits) without loss over the ranges given in section 3.4.

3.3 Placement and truncation
----------------------------

A term t = (-1)^s m 2^q is shifted by s_t = q - (etop - 180). A term with s_t >= 0
adds exactly. A dot-product term with s_t < 0 is truncated toward minus infinity,
that is floor(t / w) units are added, so a negative term that lies wholly below the
floor adds -1. When the discarded bits are nonzero the lane increments its
truncated-term count n (10 bits, at most 512). Each truncation loses less than one
floor unit, so the exact value lies in [S, S + n w], and with n = 0 it equals S.
The bound n w is at most 2^(etop - 171).

Converts are never truncated, because the operand's lowest bit lies 24 bits below
``etop``.

3.4 FMA terms far below the window top
--------------------------------------

An FMA product has 48 significant bits, so it is exact in the window while its
lowest bit 2^(T_p - 48) lies at or above the floor, that is while etop - T_p <= 132.
The addend has 24 significant bits and is exact while etop - T_c <= 156. A product
with etop - T_p > 132, or an addend with etop - T_c > 156, is replaced as a whole
(all nine partials for the product) by one floor unit of the term's sign, +1 or -1,
and n is not incremented.

The replacement is exact in its effect. When one term is replaced the other term
sets ``etop``, and its lowest bit weighs 2^(etop-48) for a product or 2^(etop-24)
for an addend. A replaced product lies below 2^(etop-132) and a replaced addend
below 2^(etop-156), at least 108 bits below that lowest bit and far below the
rounding bit of any result format. Only the small term's sign and its being
nonzero then affect the rounding, the inexact flag and tininess, and one signed
floor unit carries both. FMAs and converts therefore get an exact verdict.

3.5 Rounding
------------

The four result formats are given in the following table.

======  ==  =====  ====  ====================  =============  ===============================
Format  P   emin   emax  Largest finite        Infinity       NaN
======  ==  =====  ====  ====================  =============  ===============================
FP32    24  -126   127   (2 - 2^-23) 2^127     yes            IEEE
BF16    8   -126   127   (2 - 2^-7) 2^127      yes            IEEE
E5M2    3   -14    15    57,344                S.11111.00     S.11111.xx with xx not 00
E4M3    4   -6     8     448 (S.1111.110)      none           S.1111.111
======  ==  =====  ====  ====================  =============  ===============================

The value rounded is V = S when n = 0. When n > 0 it is taken just above the
magnitude M, so the rounding bit and the bits below it come from M and n only sets
the sticky bit. Once the unverified rule of section 3.8 has passed, every value in
[S, S + n w] rounds alike. In hardware the magnitude M is S for S >= 0, -S for a
negative S with n = 0, and the ones' complement of S (-S - 1) with the sticky bit
set for a negative S with n > 0.

V is rounded once to the result format in the record's direction, with the four
directions of IEEE 754-2019 (IEEE Standard for Floating-Point Arithmetic), section
4.3. With IEEE subnormals selected, tiny results are rounded to subnormals.

Tininess is detected after rounding when CTRL.TININESS_BEFORE is 0 (its reset
value). The result is then tiny when V rounded to P bits with unbounded exponent
has a magnitude below 2^emin. When the bit is 1, tininess is detected before
rounding, and the result is tiny when V is nonzero and its magnitude lies below
2^emin.

With flush-to-zero selected, a nonzero result that is tiny under the selected rule
becomes a zero with the sign of V and raises UF and NX.

A result whose magnitude, rounded with unbounded exponent, exceeds the largest
finite number overflows. It raises OF and NX and takes the IEEE result of its
direction (infinity or the largest finite number). For E4M3, which has no infinity,
CTRL.E4M3_SAT selects the result. With E4M3_SAT = 1 (reset) it is always +-448.
With E4M3_SAT = 0 it is NaN S.1111.111 with the sign of V where IEEE gives an
infinity, and +-448 where IEEE gives the largest finite number.

3.6 Zeros, infinities and NaN
-----------------------------

An exact zero sum (n = 0 and S = 0) from a record that had a finite nonzero term is
+0, except that it is -0 when rounding down. A record with no finite nonzero term
gives -0 when every zero term is negative and +0 otherwise, except that rounding
down gives -0 when any zero term is negative. A dot-product pair whose product is
zero counts as a zero term with the sign s_a xor s_b, an FMA counts its product and
its addend, and a convert its operand.

The result is a NaN when any operand is a NaN or the record is invalid. A record
is invalid when a product is inf x 0, or when infinite terms of opposite signs meet
(across dot-product pairs, or an FMA's infinite product and opposite infinite
addend). NV is raised for a signaling NaN operand (quiet bit clear, which is
fraction bit 22 in FP32 and bit 6 in BF16) and for an invalid record, even when a
quiet NaN operand is also present. A NaN result raises no other flag.

The NaN returned depends on the mode's NaN bit, as the following table shows. With
propagation selected, the first NaN operand is taken (a0, b0, a1, b1 and so on for
a dot product, a, b, c for an FMA, a for a convert) and quieted. An invalid record
without a NaN operand always returns the canonical NaN.

======  ==============  ===============================================
Format  Canonical NaN   Propagated from operand x
======  ==============  ===============================================
FP32    0x7FC00000      ``x | 0x00400000`` from FP32, ``(x << 16) | 0x00400000`` from BF16
BF16    0x7FC0          ``(x >> 16) | 0x0040``
E5M2    0x7E            {sign, 11111, 1, x[21]}
E4M3    0x7F            {sign, 1111111}
======  ==============  ===============================================

Without a NaN, a record with an infinite term returns the infinity of that term's
sign. A convert of an infinity returns the infinity of BF16 or E5M2 with no flag.
For E4M3 it returns +-448 with OF and NX when E4M3_SAT is 1, and NaN S.1111.111
with NV when it is 0. An E4M3 overflow of a finite value that gives NaN raises OF
and NX, not NV.

3.7 Flags
---------

The reference flags are {NV, DZ, OF, UF, NX} in bits 4 to 0. NX is raised when the
rounded result differs from V. UF is raised, with IEEE subnormals, for a tiny and
inexact result. DZ is never raised, because no checked operation divides.

3.8 Unverified dot products
---------------------------

A dot product whose truncation could change the rounded result is marked
unverified and gets verdict code 3 whatever the observed result. Let h be the index
of M's leading one, and p the window index of the rounding bit, just below the
rounded result's last place:

   p = max(h, emin - etop + 180) - P

and p = emin - etop + 180 - P when M = 0. When M's leading one lies exactly one
place below the smallest normal number (h = emin - etop + 179), p = h - P instead,
because tininess after rounding rounds one place finer than the result there. With L = M mod 2^p, the bits below the
rounding bit, the reference is unverified when n > 0 and any of the following
holds:

* p < 11, because the sum cancelled into the floor, where the truncation error n w
  (below 2^10 w) is comparable with the rounding bit,
* L + n >= 2^p, because S + n w may lie across a rounding boundary above S,
* L < n, because the same may happen below M for a negative sum.

FMAs and converts are never unverified, and neither is a dot product whose result
is a NaN or the infinity of an infinite term (section 3.6).

3.9 ULP distance and verdict
----------------------------

The ULP distance is taken in the result format of width W (32, 16 or 8). Each
result x is mapped to ord(x), which is x[W-2:0] with the sign clear and -x[W-2:0]
with it set, and d is the magnitude of ord(ref) - ord(obs), saturated at 65,535.
When the observed word has a nonzero bit above W, or exactly one of the two is a
NaN, d is 65,535. Otherwise, when both are NaN, d is 0. The verdict word carries d for each
computed record and 0 for a malformed one.

The verdict code is decided as follows.

* A malformed record gets code 4.
* A dot product gets code 3 when unverified. Otherwise, with a NaN reference it
  passes when the observed result is a NaN, and a NaN observed against any other
  reference fails. With an infinite reference or observed result it passes when
  the bits are equal. Otherwise it passes when d is at most
  DOT_THRESHOLD. A dot product that does not pass gets code 1, and its flags are
  not compared.
* An FMA or convert gets code 1 when the 32 observed result bits differ from the
  reference, code 2 when they are equal and the flags differ, and code 0 otherwise.


4 Pairing and ordering
======================

A tag is busy from its record's first beat until its verdict leaves, and a first
beat whose tag is busy waits at the issue port. At most one record of a tag is
therefore in the block, and one table entry a tag pairs results without ambiguity.
Ingest holds the busy bits, and the compare unit clears a bit with the verdict.

The retirement table holds one entry a tag, with each tag's state in flops. A
reference that is ready before its retirement is written there and compared when
the retirement arrives, and an observed result that arrives first waits there for
its reference. The tag state is updated in one place each cycle. A reference and a
retirement of one tag that meet in the same or adjacent cycles are paired directly
by tag compare, and neither is written to the table.

The compare unit sends at most one verdict a cycle. A reference from the rounder
always takes the compare slot, because the rounder has no back-pressure. A
retirement that would complete a second pair in the same cycle is held for that
cycle.

The issue stream stalls on queue space, on a full tag list, or on a busy tag. The
retirement stream stalls on a tag whose previous observed result still waits for
its reference, on a table port conflict, or on the compare slot. A stalled beat or
retirement may already sit in its port's skid buffer (section 2.2), and it takes
effect only once the stall has cleared. A busy tag waits
for a retirement that the accelerator sent before it reused the tag, and a waiting
observed result waits for an issue that the accelerator sent before the next
retirement of that tag. Neither wait can close a cycle between the two streams, so
streams in the accelerator's own order cannot deadlock. The outcome of each case in
which requests meet is listed in the interface document.


5 Performance
=============

5.1 Throughput
--------------

The issue port takes one beat a cycle, which is four dot-product pairs, or 4,000
pairs per 1,000 cycles. A lane takes two pairs a cycle, so the three lanes take six
pairs a cycle, half as much again as the port delivers. One FMA holds a lane five
cycles, so a lane checks 200 FMAs per 1,000 cycles and the three lanes check 600,
below the port's rate of one FMA a cycle. The goals are 95% of these figures,
measured by the bench's sustained workload with an accelerator model that reuses
each tag as soon as it retires, in the order the tags retired. The dot-product
goal holds for records of 1 to 128 full beats. The goals are given in the
following table.

========================================  =========  ==========
Figure                                    Capacity   Goal
========================================  =========  ==========
Dot-product pairs per 1,000 cycles        4,000      3,800
FMAs per lane per 1,000 cycles            200        190
FMAs per 1,000 cycles, three lanes        600        570
========================================  =========  ==========

The FMA goal is set for each lane so that it holds at any accepted lane count.

5.2 Queue and tag list depth
----------------------------

A lane queue holds 256 beats, which is two 128-beat dot products. A lane launches
a record only once its tag is pushed a few cycles after the last beat, because
``etop`` is known only then.
The port writes a 128-beat record in 128 cycles while the lane takes 256 cycles
over the one before it, so a queue that holds the unread part of one record and
the whole of the next lets the lane start each record in the cycle after the last
one ends.

Ingest counts a queue as full from 255 beats, because its room flag is one cycle
old and two more beats can be taken before it changes. Dot products of 128 beats
sent back to back never fill a queue. Each lane then holds at most 131 beats, the
unread part of one record and the first beats of the next, and the issue port
does not wait. A queue fills only when short records have filled the tag lists of
all other lanes, so that the next long record must go to the lane that still reads
an earlier one. A queue write has priority over the lane's read, so that lane reads
nothing while the new record streams in, and the issue port waits until it has
read enough. This slows the stream but loses no beat and cannot deadlock, because
every record in a queue except the one being written has been launched. The
testbench's queue peak sequence reaches this case. Its rounds of one 512-pair dot
product followed by 24 to 56 FMAs fill the queues of two lanes to 256 beats, as
``make queue-peak`` shows with a probe of the occupancy bound into ingest, and in
that sequence the long record took 253 to 269 cycles instead of 128. The time a
record takes behind a full queue is otherwise not specified.

The queue-room term of the lane choice changes only the cycles in which the issue
port waits, never a verdict. When every lane whose tag list has room also has a
full queue, the first beat of a record waits for room in either case. The ports
do not show a lane's unread beats, so no port check can see that term.

The tag list holds 16 records. Sixteen FMAs are 80 cycles of lane work, far more
than the few cycles from a record's last beat to its launch, so the list does not
limit short-record throughput. At three lanes at most 48 of the 128 tags sit in
tag lists, and even at five lanes 80, which leaves tags for records that wait for
retirements.

5.3 Verdict latency
-------------------

A verdict leaves at most nine cycles after the record's last accumulate when
nothing contends, that is when the observed result already waits and the rounder
is free. The stages are listed below, counting the clock edge that loads the last
accumulate as edge 0. An assertion in the RTL checks the bound on each uncontended
record. A record counts as contended when the rounder refuses its lane's result in
any cycle from its last accumulate on. A refusal of the lane's previous result at
the last accumulate counts as well, because the record's own result then waits
behind it.

====  ==================================================  =====================
Edge  Register loaded                                     Placed at
====  ==================================================  =====================
1     lane result register                                lane
2     rounder input register, across the corner           rounder
3     magnitude and leading-zero count                    rounder
4     normalization                                       rounder
5     rounding                                            rounder
6     special values and flags                            rounder
7     compare (ULP distance and code)                     compare unit
8     verdict register                                    compare unit
9     output register (``vrd_valid``, ``vrd_data``)       south edge
====  ==================================================  =====================

The stage from lane to rounder holds no logic because the lane sums cross up to
about 120 um of the corner (section 9). When two lanes finish together the rounder
takes one and the other waits.

At the ports, when the record's lane is idle, its observed result already waits
and the rounder is free, ``vrd_valid`` is high at the (23 + A)th edge of ``clk``
after the edge that takes the record's last beat. A is the number of accumulate
cycles, which is also how long the record holds its lane once its last beat is
in: ceil(pairs / 2) for a dot product of 1 to 512 pairs, where a partial last
beat counts only the pairs it carries, 5 for an FMA and 1 for a convert. The
figure holds in the three- and four-lane builds (testbench run ``isolated``).


6 Clocks, modes and resets
==========================

6.1 Clocks and modes
--------------------

The block has two clocks, ``clk`` for the core and ``cfg_clk`` for the register
port, and two modes, ``func`` and ``shift``, as the following table shows.

=====  ========  ===================================  =========
Mode   clk       cfg_clk                              scan_en
=====  ========  ===================================  =========
func   1.25 ns   10 ns, asynchronous to clk           0
shift  10 ns     10 ns                                1
=====  ========  ===================================  =========

Both clock pins of the 1R1W macros are driven by ``clk``.

6.2 Crossing
------------

The only crossing is the register port handshake. Request and acknowledge pass
through two-flop synchronizers, and the address, write data and read data are held
stable by the protocol while they cross. Each path between the two clocks is bound
by a maximum delay of 1.25 ns, one core period. The held bits then settle before
the synchronized request or acknowledge is used, which takes at least one further
cycle of the receiving clock.

In ``shift`` the tester drives both clocks in phase, and the chains pass from the
``cfg_clk`` flops to the core flops, so both directions are timed for hold there.
The ``cfg_clk`` tree takes a chain of delay cells at its root that brings its
mean arrival within 10 ps of ``clk``'s at FF or SS, whichever it reaches first.
Without it the ``cfg_clk`` flops were clocked some 150 ps ahead of the core at FF,
and hold repair paid for the skew with some 330 buffers.

6.3 Resets
----------

Every reset is synchronous, and the data banks named in section 7.1 have none. ``rst_n`` is synchronous to ``clk`` at the port and
``cfg_rst_n`` to ``cfg_clk``. A reset of either domain alone is specified, and no
port accepts a transfer while the logic behind it is in reset.

The ready flops of the issue and retirement ports reset on the raw ``rst_n``, so
both streams stop on the edge at which ``rst_n`` is first low. The rest of the core
resets one cycle later from a registered copy, and discards all records, skid
buffer contents, table entries and busy tags. The trace streams restart with the core reset at a record
boundary, and the first issue beat after reset starts a record.

The register port's flops on ``cfg_clk`` reset on the raw ``cfg_rst_n`` and on a
registered copy of it, which feeds the reset synchronizer on ``clk``, so
``cfg_ack`` is low and no access starts from the first edge at which
``cfg_rst_n`` is low, and the port runs again from the second edge with
``cfg_rst_n`` high. The core side of the
register handshake, including a pending access and its read data, is kept in
flops that are reset only from ``cfg_rst_n`` through that reset synchronizer. A core reset alone therefore cannot drop or repeat an
acknowledge. An access that is open during a core reset is held and performed once
``rst_n`` is high again, and an access that completed before the reset is
acknowledged with its data. CTRL, DOT_THRESHOLD and LOG_INDEX are also reset from
``cfg_rst_n``, so a core reset leaves the settings in place.

The port-visible outcome of each reset is specified in the interface document.


7 Test and clock gating
=======================

7.1 Load enables
----------------

A data register of the core loads only when it takes a new value. The data
registers of a pipeline stage load when the stage before it holds a valid
record, and record fields, table entries and counters load on their own write
strobes or increments. A register whose stage is empty keeps its old value, so
each reader takes it only under the stage's valid bit, a write strobe, or a
select driven by such a bit. Control registers and the banks listed below as
keeping a reset have the synchronous reset in their enable
(``if (rst) x <= '0; else if (load) x <= next;``), so a gated flop takes every
reset edge whatever its stage holds. The data banks of the lane's prefetch,
multiply, align and result stages, the rounder's stages and the compare stage
have no reset (``if (load) x <= next;``), because synthesis turns a load enable
into a clock gate only where no synchronous reset stands beside it, and each of
them is read only under a valid bit that resets and loads at the same edge.

Synthesis turns the enable of every bank of 8 or more bits on ``clk`` into an
integrated clock gate, with ``scan_en`` on its test enable. A smaller enable
stays a multiplexer in front of its flops. The RTL itself instantiates only the
lane gates (section 7.3), and a lane register with an enable sits behind both.

The gated banks of the three-lane block are listed in the following table. Lane
rows count one lane, and the four-lane derivative adds a lane and a fourth write
count. The gate count of each bank is taken from the register record of the
800 MHz build's synthesis, in which a gate takes at most 64 bits.

=============  ==============================================  ===========  ================================================  =====
Unit           Bank                                            Bits         Enable                                            Gates
=============  ==============================================  ===========  ================================================  =====
Ingest         Skid buffer, each entry                         4 x 147      beat pushed into the entry, or accept while the   12
                                                                            entry above holds a beat
Ingest         Record tag, opcode, mode and lane               16           first beat of a record written                    1
Ingest         Record malformed bit and beat count             8            beat written                                      1
Ingest         Queue write address and data, beat record       294          beat written                                      6
Ingest         Queue write count, each lane                    3 x 9        beat written to the lane                          3
Ingest         Key stage                                       70           ``beat_valid``                                    2
Ingest         Pair stage                                      50           ``key_valid``                                     1
Ingest         Top stage                                       40           ``pair_valid``                                    1
Ingest         Running record fields                           28           ``top_valid``                                     1
Ingest         Running maximum key and term                    10           ``top_valid`` with a first beat or a new maximum  1
Ingest         Issue table entry and tag                       71           ``run_end``                                       2
Lane           Tag list, each entry                            16 x 7       ``tl_push`` at the write pointer                  0
Lane           Metadata buffer, each entry                     3 x 36       ``md_rvalid`` at the write index                  3
Lane           Queue read beat                                 31           queue read issued                                 1
Lane           Prefetch buffer, each entry                     2 x 159      fill or shift of the entry                        6
Lane           Multiply stage                                  144          ``buf_valid`` without stall                       3
Lane           Align stage                                     454          ``mul_valid`` without stall                       8
Lane           Sum                                             192          accumulate or clear                               0
Lane           Sum truncation count and special flags          49           accumulate                                        2
Lane           Sum record                                      25           accumulate of a record's first term               1
Lane           Result                                          266          result taken, direct or from the sum              5
Rounder        Input register                                  266          a lane result valid                               5
Rounder        Magnitude stage                                 342          ``in_valid``                                      6
Rounder        Normalization stage                             127          ``mag_valid``                                     2
Rounder        Rounding stage                                  115          ``norm_valid``                                    2
Rounder        Reference output                                53           ``rnd_valid``                                     1
Retirement     Skid buffer, each entry                         4 x 44       push at the write pointer                         4
Retirement     Act stage reference                             53           ``ref_valid``                                     1
Retirement     Act stage retirement                            44           ``head_valid``                                    1
Retirement     Bypass word                                     53           retirement table write                            1
Compare        Compare stage                                   193          ``pair_valid``                                    4
Compare        Verdict copy for the log, counters, busy tags   107          ``compare_valid``                                 2
Compare        Log word and address                            136          log write in the next cycle                       3
Compare        Log entry count and overflow                    10           LOG_CLEAR, or a verdict kept by the log           1
Registers      Verdict counters, each                          6 x 32       COUNT_CLEAR, or the counter's step                6
Registers      Access address, write bit and data              27           request taken in the idle state                   0
Registers      Read data                                       32           decode of a write or register read, log data      0
Registers      DOT_THRESHOLD                                   16           write to DOT_THRESHOLD                            1
Registers      LOG_INDEX                                       8            write to LOG_INDEX                                1
=============  ==============================================  ===========  ================================================  =====

A bank without a gate keeps the multiplexer of its enable. The access and read
data registers of the register unit are excluded by name as the register port's
registers (section 7.2). Three banks keep their reset and so their multiplexer.
The lane's sum must start at zero, because the first record after a reset adds
to it without a mask in the carry path. The tag list's rows are 7 bits, below
the 8-bit bank size. Ingest's beat record (30 bits) shares its enable with
record state that needs the reset. A flop of a gated bank that stays a
multiplexer is one whose load also depends on a condition of its own, such as a
record field merged from two sources.

The bypass word of the retirement unit is read by a pair only after a table read
of the word being written in the same cycle, so it loads with table writes
alone. The log word and address are read only by the log write that follows
them. The sum record is loaded with a record's first term because every beat of
a record carries the same record fields.

7.2 Free-running registers
--------------------------

The registers in the following table keep the free clock and load on every edge,
as in release 1.3.

=====================================  ==============================================================
Registers                              Reason
=====================================  ==============================================================
Issue and retirement beat registers    Port registers keep the port timing of release 1.3. An enable
                                       from an input valid would run from the pin to a gate, which
                                       sees the clock earlier than the flops behind it.
Verdict output register                A gate in front of ``vrd_valid`` and ``vrd_data`` would add its
                                       delay to the clock-to-output time.
``cfg_clk`` domain                     Gates are inferred on ``clk`` only, and ``fpc_cfg_port`` is
                                       unchanged from release 1.3.
Register port access and read data     The ``clk`` side of the register port (``access_*``,
                                       ``read_data``, ``acknowledge``) keeps its enables as
                                       multiplexers, so that the crossing's flops are clocked as
                                       in release 1.3.
Stage valid bits and state machines    They form the enables of the data registers and change whenever
                                       a record moves. Pointers, strobes and counts below 8 bits are
                                       treated alike.
Lane gate controls                     ``tl_push``, ``tl_count``, ``sum_done`` and ``res_valid`` form
                                       the lane gate's enable, which is evaluated on every edge.
Synchronizers                          A synchronizer samples on every edge.
Lane choice status                     ``room_queue``, ``room_list``, ``eligible``, ``occupancy_q``
                                       and ``choice`` are read by the lane choice in every cycle, so
                                       they follow the queue and tag list counts on every edge.
Busy tags and retirement tag states    Each tag's bit or 2-bit state has an enable of its own, below
                                       the 8-bit bank size.
=====================================  ==============================================================

``vrd_data`` is loaded in every cycle from the compare stage, which keeps its last
pair while no pair arrives. Between verdicts the word therefore differs from
release 1.3, and it is defined only while ``vrd_valid`` is high.

7.3 Lane clock gates and reset
------------------------------

Each lane's datapath registers sit behind one clock gate instantiated in the
RTL. The gate is enabled while the lane holds a record and while the core is in
reset, so the gated flops see reset edges. Its test enable is ``scan_en``.

The lane gate's reset term matters only at power-up. Every gated register of a
lane except its 192-bit sum is rewritten before use, and is read only under valid
bits, counts or pointers that are not gated. The registers without a reset stay
unknown until their first load, which the four-state reset check allows. The sum is cleared as each result
leaves, so an idle lane holds a zero sum and the next record adds to zero. A lane
that holds a record when a core reset begins keeps its gate enabled on the first
resetting edge through its own busy state. After power-up, however, a lane can
start idle with any sum, and only the reset term lets its gate clock the reset.
No port shows a missing term after the first reset, so the project's four-state
reset check requires the gate enabled on every reset edge, and the testbench's
core reset run lands resets throughout a lane's work and checks the first records
after each.

7.4 Scan
--------

Scan replaces all flops and forms 16 chains, balanced within 10 flops. The
chains are stitched once at placement and again after the clock tree is built,
in the order of the tree: branch by branch (the nearest clock gate above a flop,
or the free tree) and leaf by leaf within a branch, so that most links share
their last clock buffer and need no hold buffer. Where a chain passes from one
branch to another, a lockup latch clocked by the launching flop's leaf holds the
bit for half a cycle, and each latch is counted in the placed cells. The
``cfg_clk`` flops form one segment at the head of chain 0, joined to the core
flops behind it through a lockup latch on ``cfg_clk``. The chain list and the
shift test are taken from the final netlist. The chain ports ``scan_in`` and
``scan_out`` are 16 bits each.

The flow's constraints leave ``scan_en`` free, so that shift paths through the
gated clocks are timed and repaired for hold. Sign-off holds it at 0 in ``func``
and at 1 in ``shift`` by case analysis.


8 Memories
==========

The six SRAMs are kit macros, listed in the following table. Their timing views
are typical-only, so each figure that rests on them is an estimate.

==================  ===================  =====================  ====================  ===============
Instance            Organization         Macro (um)             Written by            Read by
==================  ===================  =====================  ====================  ===============
Lane queue 0 to 2   256x128 single port  fakeram_256x128        ingest                its lane
                                         16.72 x 84.0
Mismatch log        256x128 single port  fakeram_256x128        compare unit          register port
Issue table         128x64 1R1W          fakeregfile_128x64     ingest                lanes
                                         8.36 x 33.6
Retirement table    128x64 1R1W          fakeregfile_128x64     retirement, compare   compare unit
==================  ===================  =====================  ====================  ===============

A read is registered at the macro. The address and enable are sampled at a clock
edge and the data is taken into a flop at the next edge, with no logic between.
The typical access time of the 256x128 macro is 218 ps, or about 240 ps with a 10%
derate, which leaves about 900 ps of the cycle for the route to that flop.

A queue write has priority over its lane's read, and the lane keeps a two-beat
prefetch buffer. A log write has priority over a log read, and the read waits.
The kit's model of the 1R1W macro does not match its LEF, so the simulator uses
the project's own model with the LEF's pins. Both macro types have their signal
pins along one long side and their supply pins on M4.


9 Floorplan
===========

9.1 Outline
-----------

The outline is an L, and the die outline is a polygon of six corners. The notch in
the north-east corner holds the neighbouring trace compressor's memories and
carries no pins. The outline as built is given in the following table.

====================================  =========================
Dimension                             Value
====================================  =========================
Bounding box                          141.048 um x 190.08 um
South leg height                      101.52 um
West leg width                        80 um
West leg reach above corner square    88.56 um
Corner square                         80 um x 101.52 um
Notch                                 61.074 um x 88.56 um
Area of the L                         about 21,400 um2
====================================  =========================

Heights are whole multiples of 2.16 um, which is eight rows and a whole number of
M4 tracks, so that a macro flush with the north edge or one height step below the
notch keeps its pins on track. Widths snap to the 0.054 um placement site, which
makes the west leg 79.974 um wide. The rows stop one row height (0.27 um) short
of the notch and of the south and north edges, because a supply rail on one of
these edges, and the via stacks on it, would reach past the die. Supply straps
and pins are cut back to the die, so that no metal of the block lies outside its
outline.

The west leg reaches 88.56 um above the corner square, so that an upright queue
(84 um) with its 2 um halo on each side (88 um) stands wholly beyond the corner.
The south leg holds an upright queue one height step below the notch with 15.36
um below it for the verdict and register port logic.

9.2 Outline derivation
----------------------

The utilization target is 54% of the rows, which cover the L less the macros,
their halos and the routing channels. The area of the L must be

   A_L = A_cell / 0.54 + A_macro

where A_cell is the placed cell area and A_macro is the area taken from the rows.
With a halo h, a macro of width a and height b takes (a + 2h)(b + 2h), and the six
macros apart would take 8,223 um2 at h = 2 um. The built floorplan takes about
7,600 um2, because queues 0 and 1 abut, the tables stand closer than two halos and
the halos at the north and east edges lie outside the die. The south leg height,
the west leg width and its reach stay as given above, because the upright macros
need them, and the width W follows:

   W = (A_L - 80 x 88.56) / 101.52 um

The outline was derived from the three-lane netlist of run 03
(runs/03_three_lanes.rst), with the figures in the following table.

========================================  ============
Figure                                    Run 03
========================================  ============
Standard cell area after synthesis        6,004 um2
Growth to placement, scan included        1.18
Expected placed cell area                 7,090 um2
Rows needed at 54%                        13,130 um2
Bounding box width W, rounded up          135 um
Placed cell area                          7,122 um2
Utilization of the rows at placement      53.8%
========================================  ============

The growth factor is the one seen from synthesis to placement at four lanes.

The outline was fixed at RTL freeze from the routed cell area of the first full
pass (run 04, runs/04_grid_corners.rst), which includes the clock tree and 3,187
hold buffers. Because the upright macros fix the legs, the rows grow only with
the width of the south leg, about 99 um2 of rows for each micrometre. The
figures are given in the following table.

========================================  ============
Figure                                    RTL freeze
========================================  ============
Routed cell area A_cell (run 04)          7,407 um2
Rows of the 135 um outline                13,116 um2
Utilization of those rows when routed     56.5%
Rows needed at 54%                        13,716 um2
Added width, (13,716 - 13,116) / 99       6.06 um
Bounding box width W, on the site grid    141.048 um
Die bounding box                          141.048 x 190.08 um
South leg and west leg                    101.52 um high, 80 um wide
Rows of the fixed outline                 13,728 um2
Rows without the south and north edge     13,678 um2
========================================  ============

The macros keep their places relative to the east and north edges, so queue 2
and the log move east with the edge. The edge rows were removed after the
freeze (section 9.1), which takes 50 um2 of rows and raises the utilization of
the rows by about 0.2%.

A later base keeps the frozen outline, so its utilization falls as its cells
shrink, and it is checked as follows.

* The die outline must equal that of the frozen abstract (the committed LEF of
  the build: bounding box, south leg and west leg), and the abstract itself is
  compared byte for byte with the frozen one at sign-off.
* The utilization must not exceed the band's upper bound (58% of the rows at
  placement, 60% when routed), which keeps the block routable.
* Below the band's lower bound the figure is reported beside the 54% that fixed
  the outline, and passes only in the frozen outline. No cell is added to hold a
  figure.

The floorplan check and the project's utilization check apply these rules, and
each fails on an abstract one site wider than the built outline.

9.3 Macro placement
-------------------

The placement follows the data flow from the west edge to the south edge. Every
macro stands upright with its signal pins along one long side, which faces west
in orientation R0. The positions are given in the following table.

==================  ===================  ===============  ======  ==============================
Instance            Macro                Lower left (um)  Orient  Pins face
==================  ===================  ===============  ======  ==============================
Lane queue 0        fakeram_256x128      23.294, 106.08   R0      west, lane 0
Lane queue 1        fakeram_256x128      40.014, 106.08   MY      east, lane 1
Lane queue 2        fakeram_256x128      103.108, 15.36   R0      west, lane 2
Mismatch log        fakeram_256x128      124.328, 15.36   R0      west, compare unit
Issue table         fakeregfile_128x64   23.976, 54.0     R0      west, ingest and lanes
Retirement table    fakeregfile_128x64   23.976, 18.24    MY      east, compare unit
==================  ===================  ===============  ======  ==============================

Queues 0 and 1 stand back to back at the north end of the west leg, flush with the
north edge, with lane 0 to the west and lane 1 to the east. Queue 2 and the log
stand at the east end of the south leg, the log flush with the east edge, with
their pins facing west toward the corner. A routing channel of 4.5 um without rows
lies between them. Both stand one height step below the notch, because the M9
straps end 0.5 um short of the notch edge and their top supply bars must lie under
the straps.

The two tables stand in the corner square, the issue table one height step above
the retirement table. The issue table faces west toward ingest and the lanes'
metadata buffers, and the retirement table faces east toward the compare unit.
The step keeps apart the via stacks to the supply bars at their facing edges.

Ingest lies along the west edge beside its pins. The rounder and the compare unit
lie where the legs meet, so that the three lane sums cross the corner over
distances of up to about 120 um. The register port and the verdict register lie
along the south edge, and the log's write data is registered once on its way east.

Each macro keeps a 2 um halo free of rows. Taps stand every 25 um, and row pieces
narrower than 14 um are removed, because they would get no tap. No macro stands on
an edge that carries pins, and each gap beside a macro is either closed or a
routing channel.

9.4 Pins
--------

Pins are placed by edge on M4 and M5, as listed below. Spans are measured from the
south-west corner. The north and east edges and the notch edges carry none.

======  ===============  =================================================
Edge    Span (um)        Ports
======  ===============  =================================================
west    2 to 35.5        ``ret_*``
west    35.5 to 102.1    ``clk``, ``rst_n``, ``issue_*``
south   2 to 70          ``cfg_*``, ``scan_*``
south   70 to 97.2       ``vrd_*``
======  ===============  =================================================

The integration notes give every pin with its layer and position, from the
routed layout.

The issue pins end below the halo of queue 0, and the verdict pins end at the halo
of queue 2.

9.5 Layers and power grid
-------------------------

Signals and clocks route on M1 to M7, and M8 and M9 carry only the supplies. The
grid is given in the following table. VSS comes first in each pair, and every M9
strap is a power pin of the block.

==========  ==========  =====  =============  ==========================================
Layer       Direction   Width  Pitch per net  Place
                        (um)   (um)
==========  ==========  =====  =============  ==========================================
M1, M2      rails       0.018  0.54           on the supply pins of the cell rows
M8, core    horizontal  0.128  10.8           between two rails, VDD 19 rows above VSS
M8, macro   horizontal  0.128  10.752         on the macro's M4 supply bars of its net
M9          vertical    1.0    10.8           from x = 2.7 um, VDD 5.4 um east of VSS
==========  ==========  =====  =============  ==========================================

The rails reach the M9 straps through via stacks with minimum-width landings on
M3 to M7. The M8 straps lie midway between two rails and are narrow enough that
the stacks of both neighbouring rails pass beside them. A strap laid over a rail of
its own net would cut that rail off, because no via is made between parallel
shapes. Each M8 strap joins the M9 straps of its net where they cross.

The macros' supply pins are M4 bars across their width. Every bar is joined by via
stacks to each M8 strap on it and each M9 strap of its net that crosses it. The
macro grids take no halo, because the two tables stand closer than two halos and
each grid would otherwise be cut back from the other table's nearest bars.


10 Budgets
==========

10.1 Timing
-----------

Setup is checked at SS with a 5% OCV derate and hold at SS and FF. The clock
uncertainty is 40 ps for setup on ``clk`` (250 ps on ``cfg_clk``) and 10 ps for
hold. A register-to-register path in the core has 1,250 ps less 40 ps, and 1,210
ps reduced by the 5% derate is about 1,150 ps of cell and wire delay.

Each interface is registered at the boundary, with no logic between a port and its
first or last flop. The port budgets follow from the external delays in the
following table.

==========================================  ==========  ================================
Path                                        Outside     Inside, at SS
==========================================  ==========  ================================
issue and retirement inputs, ``rst_n``      500 ps      710 ps to the port flop
``issue_tready``, ``ret_tready``            500 ps      710 ps from the port flop
``vrd_valid``, ``vrd_data``                 625 ps      585 ps from the port flop
register port, each way (10 ns)             4 ns        5.75 ns to or from the port flop
scan ports in ``shift`` (10 ns)             2.5 ns      7.46 ns to or from the chain end
==========================================  ==========  ================================

The inside figure is the period less the outside delay and the setup uncertainty,
before the 5% derate.
The minimum external delay is 0 on all ports, so the hold margin at a port flop is
the input route less the clock insertion delay, which the flow repairs at both
corners.

The internal budgets are given below.

=============================================  =========================================
Path                                           Budget at SS
=============================================  =========================================
accumulate, two terms into the 192-bit sum     one cycle, no timing exception
queue read                                     about 240 ps access (estimate), registered
                                               at the macro
lane sum to rounder, up to about 120 um        one cycle, no logic
clk to cfg_clk crossing, either direction      1.25 ns maximum delay
=============================================  =========================================

10.2 Area and threshold voltage
-------------------------------

The block holds about 50,000 placed cells with scan, clock tree and repair buffers.
The specification's ceiling of 100,000 cells bounds the synthesized netlist against
synthesis settings, and the size itself is held by the lane-count rule of section
1 and the placed cell count in CI. At most 25% of the cells are SLVT. LVT cells are
not restricted.

10.3 Static IR drop
-------------------

The specification limits static IR drop to 3% of the supply on each rail, which
is 18.9 mV at 0.63 V. The macros are taken at 4 mW for each 256x128 and 2 mW for
each 128x64, which is 4 x 4 mW + 2 x 2 mW = 20 mW in all, or about 32 mA. The
cells' share comes from the activity of the bench's sustained workload. The macro
figures are estimates, because their views are typical-only.


11 Speed grade at 1 GHz
=======================

The first faster grade is the release's RTL in the release's outline with the
release's pins, laid out again with ``clk`` at 1.0 ns (1 GHz) in mode ``func`` at
the SS corner (0.63 V, 100 C). The two grades are interchangeable in the parent.
The grade's abstract equals the release's in all that the parent sees, which is the
outline, every pin with its edge, layer and position, and the obstructions.

11.1 Changes
------------

The grade differs from the release in the figures of the following table.

========================================  ===========  ============================
Figure                                    Release      1 GHz grade
========================================  ===========  ============================
``clk`` period in mode ``func``           1.25 ns      1.0 ns
clk to cfg_clk crossing, maximum delay    1.25 ns      1.0 ns, one core period
SLVT cells in the layout                  none         allowed
========================================  ===========  ============================

A register-to-register path in the core has 1,000 ps less the 40 ps setup
uncertainty, and 960 ps reduced by the 5% derate is about 910 ps of cell and wire
delay. SLVT cells count against the limit of 25% of the cells (section 10.2).

11.2 Targets kept from the release
----------------------------------

Every other target keeps the release's value, as listed below.

========================================  ==================================================
Target                                    Value
========================================  ==================================================
setup                                     SS, 5% OCV derate, 40 ps uncertainty on ``clk``
hold                                      SS and FF, 10 ps uncertainty
SRAM timing views                         typical-only, with a 10% derate
``issue_*`` and ``ret_*``, outside        500 ps input and output delay
``vrd_*``, outside                        625 ps output delay
register port ``cfg_*``, outside          4 ns each way, ``cfg_clk`` at 10 ns
scan shift in mode ``shift``              10 ns on ``clk`` and ``cfg_clk``
accumulate in each lane                   one cycle, no timing exception, worst path
                                          reported for each lane at SS
verdict latency, uncontended              at most nine cycles after the last accumulate
throughput per 1,000 cycles               the goals of section 5.1
SLVT cells                                at most 25% of the cells
static IR drop at the grade's power       3% of the supply on each rail
scan chains                               16, balanced within 10 flops
outline and pins                          the release's (section 9), bounding box
                                          141.048 x 190.08 um, die area 26,805 to
                                          26,815 um2
utilization                               reported against 54% of the L's rows
cell area added for timing                reported with its reason
========================================  ==================================================

The port delays keep their absolute values, so the whole 250 ps taken from the
period is lost inside the block on each port path timed on ``clk``. The verdict
outputs keep 375 ps of the period, or 335 ps less the setup uncertainty.
Throughput per second scales with the clock, and at 1 GHz the goals per 1,000
cycles give 1.25 times the release's figures per second.

11.3 Build and sign-off
-----------------------

The grade is built with ``make GRADE=1ghz`` and the usual targets, into
build/fpc_1ghz, and its views are handed off under handoff/1ghz/. Its sign-off
configuration is signoff/fpc_1ghz.toml with its own limits file
signoff/fpc_1ghz.limits.toml. The functional constraints
constraints/fpc_1ghz_func.sdc set the core period and read the release's
constraints, and mode ``shift`` uses the release's constraints unchanged.


12 Status
=========

RTL freeze is declared at ``LANES`` = 3. Later RTL changes need a reason from a
report, a review or a failing test. After release 1.1 the lane count moved from
the default of the top's parameter into the size package ``fpc_size``
(rtl/fpc_size.sv), so that the same RTL builds the four-lane derivative of
section 13 with rtl/fpc_size_4lane.sv in its design file
(runs/10_four_lanes.rst, section 2). Release 1.4 makes two further changes for
power, measured on the 1.3 layouts: CTRL bit 3 (LOG_SKIP_UNVERIFIED, section
14.2) is folded into the RTL of every build, and the data registers gain the
load enables of section 7.1. The locked testbench passes without change, and
``make rtl-compare`` finds the ports of the 1.4 RTL equal, cycle for cycle, to
those of release 1.3 with CTRL bit 3 (commit 578cd0c) in 36 of 36 runs at
three and four lanes (runs/12_power_recovery.rst, section 3).

Release 1.4 lays out the three builds again as new full-layer bases.
Synthesis turns the enables of banks of 8 to 128 bits on ``clk`` into clock
gates (79 in the release and the 1 GHz grade, 91 in the derivative, beside the
lanes' own gates), the clock tree is built through them, and every build takes
its signal pins from release 1.3's abstract, so that the three abstracts are
byte-equal to 1.3's. Each base was signed off from a clean checkout, the
release at commit e351fa0 and the grade and the derivative at commit 794757e.
All three end SIGNOFF PASS with 29 checks passed, and the project's own eight
checks pass. Their figures and the power targets of release 1.4 are given in
the following table. The targets are 10 % below release 1.3's cell power at
the workload (a goal of each sign-off), half of its idle cell power (the own
check ``idle-power``) and 5 % above its cell leakage at SS.

=================================  ==============  ==============  ==============
Figure                             800 MHz         1 GHz           Four lanes
=================================  ==============  ==============  ==============
Setup slack, SS                    +107.8 ps       +68.4 ps        +125.7 ps
Hold slack, SS                     +27.1 ps        +23.0 ps        +22.9 ps
Hold slack, FF                     +11.9 ps        +6.6 ps         +11.9 ps
Cell power at the workload, TT     14.82 mW        18.48 mW        15.53 mW
  against release 1.3              -15.4 %         -16.9 %         -11.4 %
  target, at most                  15.76 mW        20.01 mW        15.76 mW
Idle cell power, TT                2.550 mW        3.240 mW        2.805 mW
  against release 1.3              -56.1 %         -55.8 %         -53.6 %
  target, at most                  2.905 mW        3.664 mW        3.021 mW
Cell leakage, SS                   102.0 uW        244.8 uW        137.8 uW
  against release 1.3              -10.0 %         -5.7 %          +14.5 %
  target, at most                  119.0 uW        272.6 uW        126.4 uW
Placed cells                       49,581          50,103          60,683
SLVT cells                         none            2,026 (4.0 %)   none
Static drop, worse rail            1.83 %          2.14 %          1.85 %
=================================  ==============  ==============  ==============

Every power target is met except the derivative's cell leakage at SS, which
is 11.4 uW over its target. With the SRAMs' estimated leakage its rise over
release 1.3 is 1.7 %. The setup slack of the release and the grade fell by
47 and 49 ps against 1.3, and the hold buffers rose from 2,360, 2,931 and
2,921 to 4,855, 4,419 and 5,471 in the three builds. The worst
accumulate paths of the lanes have +111.1, +112.5 and +121.0 ps at SS in the
release, +120.6, +112.2 and +134.2 ps in the grade and +152.2, +160.4, +140.2
and +116.4 ps in the derivative, with the flow's parasitics and no timing
exception on them. The figures of each build are recorded in
runs/12_power_recovery.rst, and those of release 1.3 in
runs/11_spares_eco1.rst.

Release 1.5 lays out the three builds again as new full-layer bases, with the
abstracts byte-equal to release 1.4's. The data banks read only under a valid
bit lose their reset, so that synthesis gates them (section 7.1), gates take
at most 64 bits, the chains are ordered after the clock tree (section 7.4),
and ``cfg_clk`` is brought to ``clk``'s arrival (section 6.2). The locked
testbench passes without change, and ``make rtl-compare`` finds the 1.5 RTL
equal to release 1.4's (commit e351fa0) at every valid bit in 36 of 36 runs.
Each base was signed off from a clean checkout of commit 1ea92ff with SIGNOFF
PASS, 29 checks passed, and the eight own checks passed. Its figures against
the targets of release 1.5 are given in the following table.

=================================  ==============  ==============  ==============
Figure                             800 MHz         1 GHz           Four lanes
=================================  ==============  ==============  ==============
Hold buffers                       1,524           2,399           2,698
  target, at most                  2,360           2,931           2,921
Placed cells                       41,584          44,074          51,237
  target, at most                  48,683          50,605          58,907
Cell leakage, SS                   85.4 uW         192.9 uW        105.1 uW
  target, at most                  119.1 uW        272.6 uW        126.3 uW
Mean arrival of ``clk``, SS        304.5 ps        356.7 ps        361.5 ps
  target, at most                  300.5 ps        316.1 ps        348.9 ps
Setup slack, SS                    +114.8 ps       +108.6 ps       +126.4 ps
  target, at least                 +87.8 ps        +48.4 ps        +105.7 ps
Hold slack, FF, worse mode         +9.8 ps         +9.0 ps         +11.2 ps
Cell power at the workload, TT     12.06 mW        15.94 mW        13.63 mW
  target, at most                  14.82 mW        18.48 mW        15.53 mW
Idle cell power, TT                1.744 mW        2.301 mW        1.988 mW
  target, at most                  2.55 mW         3.24 mW         2.81 mW
Lockup latches                     165             164             197
=================================  ==============  ==============  ==============

Every target is met except the mean arrival of ``clk``, which is set by the
depth of the tree and stands pending in each build
(runs/13_hold_recovery.rst, section 4).

Release 1.6 lays out the three builds again with release 1.5's RTL, pins,
outline and limits, and a new clock structure: each gate drives its subtree
without the buffers that the tree builder put behind it, each leaf and gate
is sized by its load, and the branches that arrive early are padded to the
median arrival (``doc/layout.rst``, section 4.4). Its targets are release
1.5's figures: the mean arrival of ``clk`` at SS of section 12's table, cell
power at the workload and idle not above 1.5's, hold buffers, tree cells and
placed cells not above 1.5's, setup at SS within 20 ps of 1.5's and cell
leakage at SS within 5 % of 1.5's. All three builds are signed off. The mean
arrival (297.8, 289.2 and 292.0 ps) and the cell power goals are met in
every build; the release's hold buffers, placed cells, tree cells and idle
power, the grade's tree cells and the derivative's idle power and setup
(0.5 ps short) are not (runs/14_clock_structure.rst, section 8).

Release 1.7 lays out the three builds again with release 1.6's RTL, pins,
outline and limits, and balances the clock tree: the root buffer of ``clk``
is fixed at the pin, and every gated bank and leaf group is moved toward the
register median so that a capture bank is never clocked later than its
launcher, by small delay buffers behind the gates and pads in front of the
leaves, with every leaf kept at its load size (``doc/layout.rst``, section
4.5). Its targets are sign-off's clock skew of ``clk`` at most 59.0 ps, the
mean arrival of section 12's table with the grade within 10 ps of the
release, hold buffers, tree cells and placed cells not above the lower of
1.5's and 1.6's, cell power within the goals, setup at SS within 20 ps of
1.5's and cell leakage at SS within 5 % of 1.6's. All three builds are
signed off. The mean arrival (286.5, 293.7 and 295.3 ps), setup and the cell
power goals are met in every build; the clock skew (87.3, 110.5 and 109.9
ps), hold buffers and placed cells in all three, tree cells and idle power
in the release and the grade and the grade's leakage are not
(runs/15_clock_balance.rst, section 8).

Release 1.8 repairs the register port's reset (section 6.3) and the ULP
distance of NaN words with a bit above the format (section 3.9) in the RTL,
and lays the three builds out anew with release 1.7's flow, pins, outlines
and limits; the grade's routed database also takes an ECO round for the
port registers' skew and the hold of input port paths. Its targets are
release 1.7's. All three builds are signed off. The mean arrival (297.9,
288.8 and 333.3 ps), the cell power goals and the leakage targets are met in
every build, and setup in the release and the derivative; the clock skew
(86.6, 110.6 and 101.7 ps) and the hold buffers between gated banks in all
three, the hold buffers, placed cells, tree cells and idle power in the
release and the derivative and the grade's setup (1.0 ps short) are not
(runs/16_rtl_repair.rst, section 5).

The earlier releases are recorded in their runs: release 1.0 in
runs/07_release.rst, the 1 GHz grade in runs/08_speed_grade.rst, the
four-lane derivative in runs/10_four_lanes.rst, release 1.3 with its
spare cells and revision eco1 in runs/11_spares_eco1.rst, release 1.4 in
runs/12_power_recovery.rst, release 1.5 in runs/13_hold_recovery.rst,
release 1.6 in runs/14_clock_structure.rst and release 1.7 in
runs/15_clock_balance.rst. Revision eco1
stays a metal-only revision of the 800 MHz block's 1.3 base, rebuilt and
signed off from commit 61a363c.

Every figure that rests on the typical-only SRAM views is an estimate. These are
the access times of section 8, the queue read budget of section 10.1, the slack of
every path that starts or ends at a macro, and the macro power of section 10.3 with
the IR drop that follows from it.


13 Four-lane derivative
=======================

The derivative ``fpc_4lane`` is the frozen RTL built with four lanes, the
specification's full plan: seven SRAMs (four lane queues, the mismatch log and the
two tables), dot products checked at twice the port's rate and 0.8 FMAs a cycle.
Its design file (design_4lane.json) selects the size package
rtl/fpc_size_4lane.sv, so that ``LANES`` is 4, and it is built with
``make DERIVATIVE=4lane`` into build/fpc_4lane. The design is ``fpc`` in its
sign-off (signoff/fpc_4lane.toml) and in its views, which stand under
handoff/4lane/. The lane count is a compile setting, so a chip holds either the
release or the derivative, never both.

13.1 Targets
------------

The derivative keeps the release's clocks, modes, port names and widths, port
budgets, crossing bound, uncertainties, OCV derate and SRAM derate. Its targets
are given in the following table.

========================================  ==================================================
Target                                    Value
========================================  ==================================================
setup                                     SS, 5% OCV derate, ``clk`` at 1.25 ns
hold                                      SS and FF
port budgets, outside                     500 ps ``issue_*``, ``ret_*``; 625 ps ``vrd_*``;
                                          4 ns ``cfg_*``
clk to cfg_clk crossing, maximum delay    1.25 ns, one core period
accumulate in each of the four lanes      one cycle, no timing exception, worst path
                                          reported for each lane at SS
verdict latency, uncontended              at most nine cycles after the last accumulate,
                                          four lane sums meeting at the rounder
throughput per 1,000 cycles               3,800 dot-product pairs, 190 FMAs a lane,
                                          four lanes read by the workload from PARAM
SRAMs                                     seven
placed cells                              about 62,830 (section 1), reported by stage
cell setting of the size check            125,660, twice the estimate
SLVT cells                                at most 25% of the cells
static IR drop                            3% of the supply on each rail, with 4 mW for
                                          each of the five 256x128 macros and 2 mW for
                                          each of the two 128x64 macros (24 mW)
scan chains                               16, balanced within 10 flops
signal and supply layers                  signals on M1 to M7, supplies on M8 and M9
========================================  ==================================================

13.2 Outline
------------

The outline is an L with the release's notch (61.074 um wide and 88.56 um tall in
the north-east corner, with no pins on it), the release's height of 190.08 um and
south leg height of 101.52 um. Only the west leg is wider, which moves the east
edge and the notch east by the same amount. Every signal pin is taken from the
release's committed abstract, so the west and south pins keep the release's
positions, layers and rectangles, and the abstracts differ only in their width and
inside. The outline as built is given in the following table.

====================================  =========================
Dimension                             Value
====================================  =========================
Bounding box                          165.078 um x 190.08 um
Die bounding box area                 31,378.0 um2
South leg height                      101.52 um
West leg width                        104.004 um
Notch                                 61.074 um x 88.56 um
Area of the L                         about 25,970 um2
====================================  =========================

The west leg's width was derived at the first full pass (run 10,
runs/10_four_lanes.rst), which was laid out at the plan's estimate of about 104 um,
from its routed cell area with taps. The upright macros fix the heights, so the
rows grow only with the west leg's width, by 189.6 um2 for each micrometre
(measured from floorplans at 100.008 and 108.000 um). The figures are given in the
following table.

==============================================  ============
Figure                                          First pass
==============================================  ============
Routed cell area with taps A_cell               8,979.7 um2
Rows needed at 54%, A_cell / 0.54               16,629 um2
Rows at a west leg of 104.004 um                16,619.6 um2
Utilization of those rows when routed           54.03%
Added width, (16,629 - 16,619.6) / 189.6        0.05 um
West leg on the 0.054 um site grid              104.004 um
Bounding box                                    165.078 x 190.08 um
==============================================  ============

One more site (104.058 um) would give 54.00%, 0.03 points less, which is below the
spread between layouts of the same netlist, so the west leg is fixed at 104.004
um. The bounding box is held by a goal on the die area in the derivative's
sign-off configuration (31,373 to 31,383 um2), and the utilization of the L's rows
by the project's own check.

13.3 Macro placement
--------------------

The placement follows the data flow as in the release. Ingest lies along the west
edge beside its pins, the tables inside the corner square, the rounder and the
compare unit where the legs meet, and the register port and verdict register
along the south edge. Queue 2 and the log stand at the east end of the south leg
as in the release, flush with the east edge. The part of the south leg under the
notch is 61 um wide and takes no third upright macro with its halos and channel,
so queues 0, 1 and 3 stand at the north end of the wider west leg, flush with the
north edge. Queues 0 and 1 stand back to back, their pins facing lanes 0 and 1 to
the west and east, and queue 3 stands flush with the notch edge, its pins facing
lane 3 to the west, which shares the strip east of queue 1 with lane 1. The pair
leaves lane 0 a third of the leg's free width. Each table moves to the nearest
site where an M9 strap of each supply crosses its bars. The positions are given
in the following table.

====================  ===================  ================  ======  ====================
Instance              Macro                Lower left (um)   Orient  Pins face
====================  ===================  ================  ======  ====================
Lane 0 queue          fakeram_256x128      17.928, 106.08    R0      west, lane 0
Lane 1 queue          fakeram_256x128      34.648, 106.08    MY      east, lane 1
Lane 3 queue          fakeram_256x128      87.284, 106.08    R0      west, lane 3
Lane 2 queue          fakeram_256x128      127.138, 15.36    R0      west, lane 2
Mismatch log          fakeram_256x128      148.358, 15.36    R0      west, compare unit
Issue table           fakeregfile_128x64   32.184, 54.0      R0      west, ingest
Retirement table      fakeregfile_128x64   32.184, 18.24     MY      east, compare unit
====================  ===================  ================  ======  ====================

13.4 Cell count against the estimate
------------------------------------

Section 1 estimated 62,830 placed cells at four lanes, with a growth of 11.4% from
synthesis to placement and 4,890 hold buffers. The derivative's first full pass
counted 51,898 cells after synthesis (without the macros), 55,403 after
placement, 57,350 after the clock tree and 58,315 after routing, without the
3,601 tap cells. The placed count is 7.2% below the estimate: growth from
synthesis to placement was 6.8%, and the clock tree, repair and hold buffers added
2,912 cells in all. The release shows the same (48,499 placed cells against an
estimate of 52,700). The estimate for four lanes is therefore corrected to about
58,300 placed cells, the count measured at the first full pass; the cell setting
of the size check stays at twice the first estimate.


14 Spare cells and revision eco1
================================

14.1 Spare cells
----------------

Release 1.3 places spare-cell groups in all three builds, so that a later change
of function costs metal masks only. A group holds two NAND2, two NOR2, two
inverters, a buffer, an AO22, an OA22, an XOR2 and two SDFH flops, all RVT, and
one tie cell that holds every input of the group low. The outputs are open. One
group stands in each 30 um square of a grid over the die that rows cover at
least half of, and one more beside the registers of each of the register unit,
the verdict register and ingest's record checks. Rows stop at the macros' halos
and at the notch, so no group stands there. The groups are placed after global
placement and kept from later repair and from the clock tree, whose flops' clock
pins are tied low. The counts are given in the following table.

=========================  ======  ======  ==========  ====================
Build                      Groups  Spares  Of placed   Placed cells (1.3)
=========================  ======  ======  ==========  ====================
800 MHz release            19      247     0.48%       51,794
1 GHz grade                19      247     0.46%       53,716
Four-lane derivative       23      299     0.48%       62,508
=========================  ======  ======  ==========  ====================

Placed cells count taps, repair and clock buffers and the spares, as the stage
reports give them. The spares count in the utilization of each build's rows, and
every outline, pin and constraint stays as in release 1.2, whose abstracts are
unchanged. The 1.3 layouts differ from release 1.2's in every layer. Release 1.2
stays rebuildable from its own commit.

14.2 LOG_SKIP_UNVERIFIED
------------------------

Revision eco1 of the 800 MHz block adds CTRL bit 3, LOG_SKIP_UNVERIFIED, reset to
0 by ``cfg_rst_n`` like the other CTRL fields. While it is 1, verdicts of code 3
(unverified) are not written to the mismatch log, do not advance its entry count
and do not set its overflow bit. They are still sent on the verdict stream and
counted by CNT_UNVERIFIED and CNT_VERDICTS. A dot-product workload that cancels
often can otherwise fill the 256 entries with unverified verdicts, and the log
then drops the real mismatches behind them.

The field reads back at bit 3 and is written by every CTRL write, so software that
writes 0 there keeps the behaviour of release 1.2. A write during traffic follows
the rule of LOG_ENABLE: verdicts sent after ``cfg_ack`` rises for the write follow
the new value, and earlier verdicts in flight may follow either. From release
1.4 the field is part of the RTL of every build.

14.3 Revision flow
------------------

The RTL and the layout scripts of the 1.3 base stay frozen. The RTL and testbench
changes are patches in ``eco/``, applied by make to copies in the revision's build
folder. The patched RTL is synthesized and compared with the base's synthesis
register by register. Exactly the new CTRL bit, the log's write strobe, entry
count and overflow bit, and read-data bit 3 change. The new logic is built from
spare cell kinds on the routed base, whose spares are rewired and whose touched
nets alone are routed again. No cell is added, removed, moved or resized, so the
revision is metal-only against the 1.3 base.

The new flop takes its clock from the ungated leaf net that clocks CTRL bits 1 and
2, and joins a scan chain between two adjacent core flops in a chain other than
chain 0. Its sign-off configuration, ``signoff/fpc_eco1.toml`` at commit
61a363c, holds the release's limits and a frozen table on the base. The
revision's patches, configuration and change script are kept at that commit,
and ``make REVISION=NAME`` serves the next revision of a 1.4 base
(``eco/README.rst``).
