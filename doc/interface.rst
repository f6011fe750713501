.. ---------------------------------------------------------------------------
.. interface.rst : fpc ports, words and registers
.. ---------------------------------------------------------------------------

==================================
fpc interface
==================================

1 Ports
=======

The block receives operations on the issue stream and observed results on the
retirement stream, both on the west edge. It sends one verdict for each record on
the verdict stream and is configured through the register port, both on the south
edge. Every port is registered at the boundary, with no logic between a port and
its first or last flop. The ports are listed in the following table.

================  ===  =====  =====  ==========  ==============================================
Port              Dir  Width  Edge   Clock       Function
================  ===  =====  =====  ==========  ==============================================
``clk``           in   1      west               core clock, 800 MHz
``rst_n``         in   1      west   clk         core reset, active low
``issue_tvalid``  in   1      west   clk         issue beat valid
``issue_tready``  out  1      west   clk         issue beat accepted
``issue_tdata``   in   128    west   clk         operands (section 2.2)
``issue_tlast``   in   1      west   clk         last beat of a record
``issue_tkeep``   in   4      west   clk         valid pairs of a dot product's last beat
``issue_tag``     in   7      west   clk         record tag
``issue_opcode``  in   3      west   clk         operation (section 2.1)
``issue_mode``    in   4      west   clk         rounding, subnormal and NaN handling
``ret_tvalid``    in   1      west   clk         retirement valid
``ret_tready``    out  1      west   clk         retirement accepted
``ret_tdata``     in   48     west   clk         retirement word (section 3)
``vrd_valid``     out  1      south  clk         verdict valid, one cycle a verdict
``vrd_data``      out  32     south  clk         verdict word (section 4)
``cfg_clk``       in   1      south              register port clock, 100 MHz, asynchronous
``cfg_rst_n``     in   1      south  cfg_clk     register port reset, active low
``cfg_req``       in   1      south  cfg_clk     access request
``cfg_we``        in   1      south  cfg_clk     write enable
``cfg_addr``      in   12     south  cfg_clk     byte address, bits 1 and 0 ignored
``cfg_wdata``     in   32     south  cfg_clk     write data
``cfg_ack``       out  1      south  cfg_clk     access acknowledge
``cfg_rdata``     out  32     south  cfg_clk     read data, valid while ``cfg_ack`` is high
``scan_en``       in   1      south              scan shift enable, 0 in functional mode
``scan_in``       in   16     south  both        scan chain inputs
``scan_out``      out  16     south  both        scan chain outputs
================  ===  =====  =====  ==========  ==============================================

``rst_n`` is synchronous to ``clk`` and ``cfg_rst_n`` to ``cfg_clk``. In the RTL
``scan_out`` is tied to 0, and the chains are stitched in layout.

The issue and retirement streams follow the AXI4-Stream handshake (AMBA 4
AXI4-Stream Protocol Specification, section 2.2). A beat is transferred at a
rising edge of ``clk`` at which both valid and ready are high. The verdict stream
has no ready signal.


2 Issue stream
==============

2.1 Records
-----------

A record is one operation. It is made of the beats from the first beat after the
previous record's ``issue_tlast`` (or the first beat after reset) up to and
including the next beat with ``issue_tlast`` set. Tag, opcode and mode are taken
from the first beat, and every later beat must carry the same values. The opcodes
are listed below.

======  ===============  ===========================================
Opcode  Name             Operation
======  ===============  ===========================================
0       ``DOT_BF16``     dot product of BF16 pairs, FP32 result
1       ``FMA_FP32``     a x b + c in FP32
2       ``CVT_BF16``     FP32 to BF16
3       ``CVT_E4M3``     FP32 to FP8 E4M3
4       ``CVT_E5M2``     FP32 to FP8 E5M2
5 to 7                   unknown, the record is malformed
======  ===============  ===========================================

The mode selects the rounding and the handling of subnormals and NaN, as the
following table shows.

==========  ===================================================================
Bits        Meaning
==========  ===================================================================
[1:0]       rounding: 0 to nearest even, 1 toward zero, 2 down, 3 up
[2]         1 flush-to-zero, 0 IEEE subnormals
[3]         1 propagated NaN payloads, 0 canonical NaN
==========  ===================================================================

The arithmetic under each mode is given in the specification (doc/spec.rst,
section 3).

2.2 Beat formats
----------------

The operands lie in ``issue_tdata`` as given in the following table.

==========  ======  ==========================================================
Opcode      Beats   Fields
==========  ======  ==========================================================
DOT_BF16    1-128   pair i (0 to 3): a_i in [32i+15:32i], b_i in [32i+31:32i+16]
FMA_FP32    1       a in [31:0], b in [63:32], c in [95:64]
CVT_*       1       a in [31:0]
==========  ======  ==========================================================

A dot product carries four pairs a beat, so 512 pairs take 128 beats. Pairs are
taken in beat order, then in order of i. Every beat but the last has
``issue_tkeep`` = 1111, and the last beat's ``issue_tkeep`` is 0001, 0011, 0111 or
1111 (pairs 0 to k valid). For FMAs and converts, the unused bits of
``issue_tdata`` and ``issue_tkeep`` are ignored.

2.3 Flow control
----------------

``issue_tready`` is a registered output in front of a skid buffer of four beats.
A first beat waits while its tag is busy (section 6) or while no lane has room in
its tag list. The lane is chosen at the first beat, and any beat waits while that
lane's queue is full. A waiting beat may already have been taken into the skid
buffer, where it is held, and ``issue_tready`` falls once the buffer is full. A
beat that is not the first never waits for a busy tag. ``issue_tready`` is also low
in reset (section 8). When nothing stalls, the port takes one beat a cycle.


3 Retirement stream
===================

A retirement carries one observed result, as the following table shows.
Retirements arrive in any order, before, during or after their record's issue.

==========  =========  ==================================================
Bits        Field      Content
==========  =========  ==================================================
[6:0]       tag        tag of the record
[38:7]      result     observed result, bit 7 is result bit 0
[43:39]     flags      observed flags NV, DZ, OF, UF, NX (bit 43 to 39)
[47:44]                reserved, ignored
==========  =========  ==================================================

A BF16 result lies in result bits [15:0] and an FP8 result in bits [7:0]. The
upper result bits should be zero, and they are compared.

``ret_tready`` is a registered output in front of a skid buffer of four words. A
retirement waits in that buffer when an earlier observed result of the same tag
still waits for its reference, when a reference completes a pair in the same cycle
(section 6), and for a cycle on an internal table port conflict. ``ret_tready``
falls once the buffer is full, and it is low in reset (section 8). When nothing
stalls, the port takes one retirement a cycle.


4 Verdict stream
================

The block sends one verdict for each record, including a malformed one, once both
the record and its retirement have arrived. ``vrd_valid`` is high for one cycle
with each verdict, at most one verdict leaves a cycle, and the aggregator must
accept it. The verdict word is given in the following table.

==========  ============  ==================================================
Bits        Field         Content
==========  ============  ==================================================
[6:0]       tag           tag of the record
[9:7]       opcode        opcode of the record
[12:10]     code          verdict code, below
[15:13]                   zero
[31:16]     ULP distance  d, saturated at 65,535, and 0 for a malformed record
==========  ============  ==================================================

The verdict codes are listed below. The rules that decide them and the ULP
distance are given in the specification (doc/spec.rst, section 3.9).

====  ===================================================================
Code  Meaning
====  ===================================================================
0     pass
1     result mismatch
2     flag mismatch (FMA and convert only)
3     unverified (dot product only)
4     malformed record
====  ===================================================================

The order of verdicts across tags is free, because lanes finish out of order.

``vrd_data`` is defined only in a cycle in which ``vrd_valid`` is high. It is
zero during a reset.


5 Register port
===============

5.1 Handshake
-------------

The register port is a four-phase handshake on ``cfg_clk``. The requester raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them
until ``cfg_ack`` rises. The block raises ``cfg_ack`` once the access is
performed, with ``cfg_rdata`` valid for a read and 0 for a write. The requester
then lowers ``cfg_req`` and the block lowers ``cfg_ack``. A new request may be
raised only after ``cfg_ack`` is low. The time from request to acknowledge is not
specified, because the request crosses into the core domain and a log read can
wait (section 5.4). ``cfg_clk`` may stop while ``cfg_req`` and ``cfg_ack`` are low.

``cfg_addr`` is a byte address, and bits 1 and 0 are ignored. Unknown addresses
read 0 and ignore writes. Writes to read-only registers are ignored, and unused
bits read 0.

5.2 Register map
----------------

The registers are listed in the following table. The reset column names the reset
that returns each register to its reset value.

==============  =====  ======  ==========  ==========  ==========================================
Name            Addr   Access  Value       Reset       Fields
==============  =====  ======  ==========  ==========  ==========================================
ID              0x000  RO      0x46504331              identification
PARAM           0x004  RO      3                       [3:0] lane count (``LANES``)
CTRL            0x008  RW      0x00000005  cfg_rst_n   control, below
DOT_THRESHOLD   0x00C  RW      4           cfg_rst_n   [15:0] ULP threshold for dot products
CNT_VERDICTS    0x010  RO      0           rst_n       verdicts sent
CNT_PASS        0x014  RO      0           rst_n       code 0 verdicts
CNT_RESULT      0x018  RO      0           rst_n       code 1 verdicts
CNT_FLAGS       0x01C  RO      0           rst_n       code 2 verdicts
CNT_UNVERIFIED  0x020  RO      0           rst_n       code 3 verdicts
CNT_MALFORMED   0x024  RO      0           rst_n       code 4 verdicts
LOG_STATUS      0x028  RO      0           rst_n       [8:0] entries (0 to 256), [16] overflow
LOG_INDEX       0x02C  RW      0           cfg_rst_n   [7:0] log entry to read
LOG_DATA0       0x030  RO                              word 0 of the entry at LOG_INDEX
LOG_DATA1       0x034  RO                              word 1
LOG_DATA2       0x038  RO                              word 2
LOG_DATA3       0x03C  RO                              word 3
==============  =====  ======  ==========  ==========  ==========================================

The counters are 32 bits wide and wrap. The CTRL
fields are given below.

=====  ===================  =====  ==============================================================
Bit    Field                Reset  Function
=====  ===================  =====  ==============================================================
0      E4M3_SAT             1      E4M3 overflow saturates to +-448, else gives NaN
1      TININESS_BEFORE      0      tininess detected before rounding, else after
2      LOG_ENABLE           1      non-pass verdicts are written to the mismatch log
3      LOG_SKIP_UNVERIFIED  0      unverified verdicts (code 3) are not logged
8      LOG_CLEAR            0      write 1 to zero the log's entry count and overflow, reads 0
9      COUNT_CLEAR          0      write 1 to zero the six counters, reads 0
=====  ===================  =====  ==============================================================

A write to CTRL sets every field, so a write that clears the log or the counters
must also carry the wanted values of bits 0 to 3. Bit 3 reads back, and software
that writes 0 there keeps the logging behaviour of release 1.3.

5.3 Mismatch log entry
----------------------

The mismatch log holds 256 entries of 128 bits, read as four words through
LOG_DATA0 to LOG_DATA3. The entry is given in the following table, and unused bits
are zero.

=====  =======  ==================================================
Word   Bits     Content
=====  =======  ==================================================
0      [6:0]    tag
0      [9:7]    opcode
0      [12:10]  verdict code
0      [16:13]  mode
1      [31:0]   reference result (0 for a malformed record)
2      [31:0]   observed result, all 32 bits
3      [4:0]    reference flags (0 for a malformed record)
3      [9:5]    observed flags
3      [31:16]  ULP distance
=====  =======  ==================================================

5.4 Log and counters
--------------------

While LOG_ENABLE is 1, each verdict with a code other than 0 is written at the
index given by the entry count, and the count is incremented. When the count is
256, the verdict is dropped and the overflow bit is set, so the log keeps the first
256 mismatches. While LOG_SKIP_UNVERIFIED is 1, verdicts of code 3 are neither
written nor counted by the log and do not set the overflow bit. They still reach
the verdict stream, CNT_UNVERIFIED and CNT_VERDICTS. LOG_CLEAR zeroes the count
and the overflow bit but not the entries. A read of LOG_DATA0 to LOG_DATA3 at an
index at or above the count returns unspecified data.

Each counter counts every verdict of its code, and CNT_VERDICTS counts them all,
logged or not. COUNT_CLEAR zeroes all six.


6 Ordering and collisions
=========================

6.1 Stream order
----------------

The block pairs results by tag. A tag is busy from its record's first beat until
the record's verdict leaves, so at most one record of a tag is in the block. The
pairing relies on the accelerator's order. For each tag, the accelerator issues a
record before it retires it and retires it before it issues the next record of
that tag, and each stream keeps the accelerator's order. Each record, malformed or not, gets exactly one retirement.
Under these rules neither stream can wait for the other in a cycle, so the block
cannot deadlock. A record without a retirement keeps its tag busy, and the next
record of that tag then stops the issue stream.

6.2 Outcomes
------------

The outcome of each case in which requests meet on one tag, table, slot or
register is given in the following table. Where the table says the order is free,
the testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - First beat whose tag is busy (tag reuse)
     - The beat waits, and the issue stream with it, until the earlier record's
       verdict has left. It may be taken into the port's skid buffer and held
       there, so the handshake can complete before that verdict. The record is
       never processed before it, and the number of cycles between that verdict
       and the record's processing is not specified.
   * - Retirement before its record's issue
     - It is taken and waits in the retirement table. The tag is not busy until the
       record's first beat. The pair completes when the reference is ready.
   * - Retirement during or after its record's issue
     - It is taken and paired with the reference when both are present, in either
       order.
   * - Second retirement of a tag while the first still waits for its reference
     - The second waits, and the whole retirement stream with it, until the first
       is paired. It may be taken into the port's skid buffer of four words and
       held there, with ``ret_tready`` falling once the buffer is full. It then
       becomes the observed result of the tag's next record.
   * - Retirement and reference of one tag in the same cycle or in adjacent cycles
     - They are paired directly, and one verdict leaves.
   * - Two pairs completing in one cycle
     - The pair completed by a reference goes first. The retirement that would
       complete the other pair is held in the port's skid buffer for that cycle.
       At most one verdict leaves a cycle.
   * - Two lanes finishing in one cycle
     - The rounder takes one and the other waits. Which goes first is free.
   * - Write to CTRL or DOT_THRESHOLD during traffic
     - Each record whose first beat is taken after ``cfg_ack`` rises for the write
       is checked with the new value. Records already in the block may see either
       value.
   * - LOG_ENABLE or LOG_SKIP_UNVERIFIED written during traffic
     - Verdicts sent after ``cfg_ack`` rises for the write follow the new value.
       Earlier verdicts in flight may follow either.
   * - COUNT_CLEAR in the same cycle as a verdict
     - The verdict may or may not be counted. The order is free.
   * - LOG_CLEAR in the same cycle as a log write
     - The entry may or may not be kept. The order is free.
   * - Counter read during traffic
     - The value at some cycle between the request and the acknowledge.
   * - Verdict to log while the log holds 256 entries
     - Not logged. The overflow bit is set and the counters still count it.
   * - Log read meeting a log write
     - The write goes first and the read waits for a cycle without a log write.
       The read returns the entry at LOG_INDEX after the write.
   * - Access to an unknown address, or write to a read-only register
     - A read returns 0 and a write changes nothing. The access is acknowledged.


7 Malformed records
===================

A malformed record is not computed. It still keeps its tag busy and is paired
with its retirement, and then gets verdict code 4 with ULP distance 0. The cases
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Unknown opcode (5 to 7)
     - The record is cut after the 128th beat, the following beats up to and
       including the next ``issue_tlast`` are discarded, and the 128 beats make
       one malformed record.
   * - Tag, opcode or mode of a later beat differing from the first beat
     - The record runs to its ``issue_tlast`` under the first beat's tag and is
       malformed. The later beat is not held for a busy tag.
   * - Dot product longer than 128 beats
     - The record is cut after the 128th beat. The following beats, up to and
       including the next ``issue_tlast``, are discarded, and the 128 beats make one
       malformed record.
   * - FMA or convert without ``issue_tlast`` on its first beat
     - The record is malformed. The following beats, up to and including the next
       ``issue_tlast``, are discarded.
   * - Dot product whose last beat is missing ``issue_tlast``
     - The beats of the next record join it. A change of tag, opcode or mode makes
       it malformed, and without a change the two form one longer dot product.
       Either way the next record gets no verdict of its own, so its retirement
       waits in the table for the tag's following record.
   * - Dot product with ``issue_tkeep`` other than 1111 on a beat that is not the
       last, or other than 0001, 0011, 0111 or 1111 on the last
     - The record is malformed.


8 Resets
========

8.1 Core reset alone
--------------------

When ``rst_n`` is low at a rising edge of ``clk``, ``issue_tready`` and
``ret_tready`` are low from that edge on. A transfer that completes on that edge,
because ready was still high, is discarded. The rest of the core resets from the
next edge. Every record, table entry, waiting result and busy tag is discarded,
and no verdict is sent for them. ``vrd_valid`` is low from the second edge at which
``rst_n`` is low. In the cycle after the first such edge a verdict of an earlier
record may still leave, and the order is free. The counters and LOG_STATUS are
zeroed. The log entries, CTRL, DOT_THRESHOLD and LOG_INDEX keep their values.

After ``rst_n`` rises, ``issue_tready`` and ``ret_tready`` rise within 4 cycles of
``clk``. The trace streams must restart with the core reset at a record boundary.
The first issue beat taken after reset starts a record, and no retirement of a
record issued before the reset may be sent after it. A beat offered in the first
cycle after reset ends is taken at the first edge with ready high.

The register port keeps working through a core reset. An access that is open
when ``rst_n`` falls is held and performed once ``rst_n`` is high. An access
performed before the reset is acknowledged with its own data, even if
``cfg_ack`` rises while the core is in reset. Each request gets exactly one
acknowledge. A counter or LOG_STATUS read after the reset counts only verdicts
sent since it.

8.2 Register port reset alone
-----------------------------

From the first ``cfg_clk`` edge at which ``cfg_rst_n`` is low, ``cfg_ack`` is low
and an open access is abandoned, and no access is started or acknowledged while
``cfg_rst_n`` is low.
Whether an abandoned write took effect is free. CTRL, DOT_THRESHOLD and
LOG_INDEX return to their reset values within 4 cycles of ``clk`` after the reset
has passed the two-flop synchronizer into the core. Core traffic continues, and
records checked meanwhile may see the old or the reset settings. A request raised
with the release of ``cfg_rst_n``, or in any later cycle, is performed and
acknowledged once.

8.3 Both resets
---------------

When both resets are asserted, each has the effect given above. Once both are
high, every register holds its reset value and the ports behave as after a core
reset alone.
