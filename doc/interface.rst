======================
Lamballe-AMU interface
======================

The unit talks to four neighbors of the node: the integration engine over four
slot channels, the torus router over six ports, the machine's step control
over ``step_start`` and ``step_done``, and software over the register port.
Every core port is sampled or driven at the rising edge of ``clk_core`` and is
registered in the partition that uses it, with no logic between the pin and
the flip-flop except the reset gate on transfer outputs. The register port is
sampled and driven at the rising edge of ``clk_reg``. A count of cycles after
an event counts rising edges of ``clk_core``: cycle n follows the n-th edge,
the edge that samples an input is edge 0, and after an asynchronous reset
release the first edge is edge 1.

Ports
=====

K is the slot channel (0 to 3) and N the torus port (0 +x, 1 -x, 2 +y, 3 -y,
4 +z, 5 -z).

===================  ===  =====  ==========  =============================================
Port                 Dir  Width  Clock       Meaning
===================  ===  =====  ==========  =============================================
``clk_core``         in   1                  core clock, 1.0 GHz (100 MHz in ``shift``)
``clk_reg``          in   1                  register clock, 200 MHz, asynchronous to
                                             ``clk_core`` (100 MHz in ``shift``)
``rst_core_n``       in   1      async       core reset, active low
``rst_reg_n``        in   1      async       register-domain reset, active low
``step_start``       in   1      clk_core    high in a cycle while idle or done starts a step
``step_done``        out  1      clk_core    high while the phase is done
``scK_req_valid``    in   1      clk_core    channel K request offered
``scK_req_ready``    out  1      clk_core    channel K takes a request
``scK_req_op``       in   2      clk_core    0 read slot, 1 write slot, 2 read list word,
                                             3 read cell table
``scK_req_addr``     in   8      clk_core    slot, list word or cell
``scK_req_data``     in   192    clk_core    record of a write
``scK_rsp_valid``    out  1      clk_core    channel K response offered (reads only)
``scK_rsp_ready``    in   1      clk_core    engine takes the response
``scK_rsp_data``     out  192    clk_core    read data
``scK_rsp_mask``     out  32     clk_core    {mask, cell} word of a slot read
``txN_valid``        out  1      clk_core    a flit is sent to the router in this cycle
``txN_data``         out  256    clk_core    the flit
``txN_credit``       in   1      clk_core    one-cycle pulse, the router freed one buffer
``rxN_valid``        in   1      clk_core    a flit arrives from the router in this cycle
``rxN_data``         in   256    clk_core    the flit
``rxN_credit``       out  1      clk_core    one-cycle pulse, the unit freed one receive
                                             buffer
``reg_req``          in   1      clk_reg     register request
``reg_write``        in   1      clk_reg     1 write, 0 read
``reg_addr``         in   16     clk_reg     byte address
``reg_wdata``        in   32     clk_reg     write data
``reg_ack``          out  1      clk_reg     register acknowledge
``reg_rdata``        out  32     clk_reg     read data, valid while ``reg_ack`` is high
                                             after a read
``scan_en``          in   1      static      scan shift enable, 0 in ``func``
``test_mode``        in   1      static      test mode, 0 in ``func``
``scan_in``          in   45     shift       one chain each, see Scan
``scan_out``         out  45     shift       one chain each
===================  ===  =====  ==========  =============================================

Reset at the ports
==================

The transfer outputs of a domain are held low from the assertion of its reset
pin until that domain's synchronized reset releases, two edges of its clock
after the pin rises, so no port accepts or offers a transfer while the logic
behind it is in reset. The core logic is out of
reset at most 5 cycles after ``rst_core_n`` rises.

================================  ===========================  ============================================
Port                              While ``rst_core_n`` is low  After ``rst_core_n`` rises
================================  ===========================  ============================================
``scK_req_ready``                 low                          high within 4 cycles
``scK_rsp_valid``                 low, owed responses lost     low until a new read is answered
``scK_req_*``, ``scK_rsp_ready``  ignored                      taken only while ready is high
``txN_valid``                     low, queued flits lost       low until the router's credits arrive
``txN_credit``                    ignored                      counted from the release, and the router
                                                               pulses no earlier than 8 cycles after it
``rxN_valid``, ``rxN_data``       ignored                      the router sends only with a credit
``rxN_credit``                    low                          5 pulses per port in consecutive cycles,
                                                               the first 8 to 12 cycles after the release
``step_start``                    ignored                      a pulse in the first 4 cycles may be lost
``step_done``                     low                          low, the unit is idle
``reg_req``                       not acknowledged             the access is performed after the release
                                                               and then acknowledged
================================  ===========================  ============================================

While ``rst_reg_n`` is low, ``reg_ack`` is low and ``reg_req`` is ignored. An
access that the core had already seen is completed in the core without an
acknowledge. After the release the port starts no new access until the core
has dropped its acknowledge of the old one, and a ``reg_req`` still high then
is taken as a new access. The core registers keep their values. ``scan_en``,
``test_mode`` and the scan ports are not affected by either reset.

A core reset alone returns the unit to idle with every register at its reset
value and every slot free, so the box is empty and slot reads return zeros.

Slot channels
=============

Channel K reaches the 256 slots of slice K, and list and cell table reads
reach the whole box. Request and response each use valid and ready, and a
transfer happens at a rising edge where both are high. A request that has not
been taken may be changed or withdrawn. A response stays valid, with its data
stable, until it is taken. A channel answers its reads in request order, and a
write gives no response.

``scK_req_ready`` is low in close and scan and while ``rst_core_n`` is low.
Ready is also low while 5 of the channel's reads are taken and not yet
answered, or while two requests wait to be issued, which list and table reads
and the scatter can cause. With ``scK_rsp_ready`` held high, slot requests
alone are taken every cycle in idle and done. After ``step_start`` or
``CONTROL.START`` is taken, ready falls within 3 cycles. Every request taken
before it falls is completed before the scan's snapshot, so the scan sees a
write taken there.

With no request outstanding when ready falls, the channels stay closed for
exactly 11 cycles more than the scan's reads. The first slot read comes in
the sixth closed cycle (close takes four cycles and the scan's first SRAM read
two more), and ready rises in the seventh cycle after the last read (three
cycles of scan pipeline, one for the slices' report and two for the phase
change to reach the channel). A full box is read in 256 cycles, so ready is
low for 267 cycles. A scan that waited for anything would show as a longer
window, and the testbench takes the scan's length as the closed window less
these 11 cycles. For the
channel, the unit counts as idle or done from reset or from the first cycle in
which ``step_done`` is high, until ready falls after the next start.

==  ================  =========================  ==================================================
Op  Name              Address                    Outcome
==  ================  =========================  ==================================================
0   read slot         slot [7:0]                 the record held by the slot when the SRAMs are read,
                                                 or all zeros when the slot holds no atom (free, or
                                                 allocated and not yet written)
1   write slot        slot [7:0]                 taken while idle or done, a record with good
                                                 parity is stored and the slot is occupied, and
                                                 one with bad parity is dropped and counted as
                                                 write parity. Taken at any other time, the write
                                                 is dropped and counted as write refused, whatever
                                                 its parity. No response.
2   read list word    [7] list (0 A, 1 B),       ``rsp_data[63:0]`` is the word, bits [191:64] are 0
                      [6:0] word
3   read cell table   [5:0] cell, [7:6] ignored  the cell's starts and counts, below
==  ================  =========================  ==================================================

A slot read also returns the slot's {mask, cell} word on ``scK_rsp_mask``,
with the neighbor mask in bits [31:6] and the cell in bits [5:0]. The word is
zero for a free slot and for list and table reads. The scan writes the word of
every staying atom and the unit writes an arrival's word with its record. A
slot written by a channel keeps the {mask, cell} word that its SRAM held,
which is unspecified after a reset, until the next scan rewrites it, and its
atom is in the lists only after the next step. The same holds for a leaver
that still waits in its slot during drain. A channel's slot reads and writes
wait while its slice streams its slots for the scatter, about 256 cycles, and
list and table reads queued behind them wait too. Slot reads are performed in
every phase except close and scan. Without contention a slot read answers 4
cycles after it is taken, within the specification's 6. List and table reads
go through the top and have no bound.

Lists and cell table
--------------------

List A holds the occupied slots of slices 0 and 1, list B those of slices 2
and 3, 512 entries each, four 16-bit entries to a 64-bit word. Entry j of word
w is list entry 4w + j, at bits [16j+15:16j]. An entry is
{1, 00000, slice[1:0], slot[7:0]}. Within a list the entries are grouped by
cell in ascending cell order, within a cell the lower slice comes first, and
within a slice the slots ascend. Entries past the list's total are
unspecified.

A cell table read returns, for cell c:

=========  =========================================================
Bits       Field
=========  =========================================================
[8:0]      startA, entries of list A before cell c
[25:16]    countA, entries of cell c in list A
[40:32]    startB
[57:48]    countB
others     0
=========  =========================================================

Here startA(c) is the sum of countA over the cells below c, modulo 512, so a
cell with every entry of its list below it reads 0, and the same holds for
list B. The lists and the table hold the last finished step's values from
the entry to done until the next step's count (table) and scatter (lists)
rewrite them. A read during count or scatter returns old, new or partly
written values. After a core reset the table reads 0 and the lists are
unspecified until the first done.

Record
======

A record is 192 bits, three 64-bit words with their own even parity. Word 0 is
``record[63:0]``, word 1 ``record[127:64]`` and word 2 ``record[191:128]``.
Positions are 26-bit two's complement, box-relative, and the box is [0, 2^24)
on each axis.

====  ===========  ==============  =============================================
Word  Word bits    Record bits     Field
====  ===========  ==============  =============================================
0     [25:0]       [25:0]          ``pos_x``
0     [51:26]      [51:26]         ``pos_y``
0     [59:52]      [59:52]         ``type``
0     [63:60]      [63:60]         parity, word bit 60+i is the XOR of word bits
                                   0 to 59 whose index mod 4 is i
1     [25:0]       [89:64]         ``pos_z``
1     [49:26]      [113:90]        ``vel_x``
1     [60:50]      [124:114]       ``id[10:0]``
1     [63:61]      [127:125]       parity, word bit 61+i is the XOR of word bits
                                   0 to 60 whose index mod 3 is i
2     [23:0]       [151:128]       ``vel_y``
2     [47:24]      [175:152]       ``vel_z``
2     [60:48]      [188:176]       ``id[23:11]``
2     [63:61]      [191:189]       parity, as word 1
====  ===========  ==============  =============================================

A record is good when all ten parity bits match. Note that all zeros is a good
record, the same as the response for a free slot.

The mask SRAM word of a slot is {mask[25:0], cell[5:0]}. The cell is
{z[23:22], y[23:22], x[23:22]} of the coordinates, so cell = 16z + 4y + x for
the 2-bit fields. Mask bit k belongs to the neighbor whose index is k, and it
is set when every axis on which that neighbor's offset is nonzero has its
coordinate at least 2^24 - ``HALO`` (offset +1) or below ``HALO`` (offset -1).
An atom kept in its slot, or written as an arrival, with a coordinate outside
the box has that coordinate clamped to [0, 2^24 - 1] first. For example, with
``HALO`` at 2^20, an atom at (2^24 - 10, 5, 2^23) has cell 16*2 + 4*0 + 3 = 35
and the mask bits of (+1, 0, 0), (0, -1, 0) and (+1, -1, 0), which are 13, 10
and 11.

Offsets and neighbor index
--------------------------

An offset has one 2-bit code per axis: ``00`` is 0, ``01`` is +1, ``11`` is -1
and ``10`` is invalid. The neighbor index of offset (dx, dy, dz) is
n = (dx+1) + 3(dy+1) + 9(dz+1) when n < 13, and n - 1 above 13 (n = 13 is the
node itself). For example (-1, -1, -1) is index 0, (+1, 0, 0) is 13 and
(+1, +1, +1) is 25. The neighbor mask and ``MARKERS`` use this index.

Torus ports
===========

The unit sends a flit by raising ``txN_valid`` for one cycle with the flit on
``txN_data``, and only while it holds a credit for that port. Its credit count
is 0 after reset, goes up by one for each ``txN_credit`` pulse and down by one
for each flit sent, and the router must not give more than 31 credits on a
port. Each port sends at most one flit per cycle.

The router sends a flit by raising ``rxN_valid`` for one cycle, only while it
holds a credit. After a reset the unit gives 5 credits per port. Every
received flit returns exactly one credit. An atom that passed the checks
returns it when it leaves the receive buffer, and a marker or a dropped flit
returns it in cycle 1 after the edge that samples it, or later behind the
port's other due credits. A port pulses ``rxN_credit`` at most once per cycle,
and credits due in the same cycle go out in the following cycles. A flit that
arrives without a credit is a protocol error of the router, and its outcome is
not specified.

Flit
----

Bits [63:0] of a flit are the header and bits [255:64] are the record, with
``record[0]`` at flit bit 64. A marker's record field is zero when sent and is
ignored when received.

=========  =========================================================================
Header     Field
=========  =========================================================================
[1:0]      kind: ``01`` atom, ``10`` end marker
[3:2]      destination dx code
[5:4]      destination dy code
[7:6]      destination dz code
[9:8]      source dx code
[11:10]    source dy code
[13:12]    source dz code
[16:14]    sender's node x
[19:17]    sender's node y
[22:20]    sender's node z
[38:23]    step number
[39]       step parity, step number bit 0
[62:40]    0
[63]       header parity, the XOR of all 64 header bits is 0
=========  =========================================================================

The destination offset is the receiver as seen from the sender, and the source
offset is the sender as seen from the receiver, its negation. An atom sent to
(+1, -1, 0) has destination codes dx ``01``, dy ``11``, dz ``00`` and source
codes dx ``11``, dy ``01``, dz ``00``. The sender's coordinates come from
``NODE`` and the step number from ``STEP``.

Receive checks
--------------

A received flit is checked in the order below. The first check that fails
drops the flit and counts it once.

===  ===================================================  ===============================
No.  Check                                                Counter and flag on failure
===  ===================================================  ===============================
1    kind is ``01`` or ``10``, header parity good, no     ``CNT_BAD_HEADER``, ``ERRORS[3]``
     offset code ``10``, source offset not zero, bits
     [62:40] zero
2    the step number of a marker or an atom equals        ``CNT_WRONG_STEP``, ``ERRORS[4]``
     ``STEP``
3    an atom's record parity is good                      ``CNT_PARITY``, ``ERRORS[5]``
===  ===================================================  ===============================

A marker that passes sets the ``MARKERS`` bit of its source offset. A repeated
marker changes nothing and is not counted. An atom that passes is counted in
``ATOMS`` and held in the receive buffer until the steering takes it. The
steering takes up to two atoms from each port in any phase and forwards them
to the slices only in scan and drain, so in idle and done a port holds up to 7
atoms. ``STEP`` is the value held in the cycle of the check. A flit sampled at
an edge at which ``step_done`` is high is checked against the advanced
``STEP``, and for one sampled in the cycle before the rise either value may
apply.

Step control
============

A cycle in which ``step_start`` is high while the phase is idle or done starts
a step, as does a write of ``CONTROL.START`` then. In any other phase both are
ignored. A ``step_start`` held high starts one step, and another when that
step reaches done. ``step_done`` rises at the entry to done and falls within
2 cycles after a start is taken.

Register port
=============

The register port uses a four-phase handshake. The master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them
stable until ``reg_ack`` rises. The unit performs the access once in the core
and raises ``reg_ack``, with ``reg_rdata`` valid while ``reg_ack`` is high
after a read. The master then drops ``reg_req``, the unit drops ``reg_ack``,
and the master may start the next access once ``reg_ack`` is low. The core
samples address and data when its synchronized request rises. Registers are
32 bits wide at word addresses, and ``reg_addr[1:0]`` is ignored. Unlisted
addresses and unlisted bits read 0 and ignore writes.

Registers
---------

=============  =====================  ======  =====  =================================================
Address        Name                   Access  Reset  Fields
=============  =====================  ======  =====  =================================================
0x000          ``CONTROL``            W       0      [0] START, [1] FORCE_END, reads 0
0x004          ``STATUS``             R       0      [2:0] phase, [3] ``step_done``, [4] OR of ``ERRORS``
0x008          ``NODE``               RW      0      [2:0] x, [10:8] y, [18:16] z
0x00C          ``HALO``               RW      0      [23:0]
0x010          ``STEP``               RW      0      [15:0] the step being collected and sent
0x014          ``TIMEOUT``            RW      0      [23:0] drain timeout in cycles, 0 is off
0x018          ``ERRORS``             RW1C    0      [8:0] error flags, below
0x020          ``CNT_OVERFLOW``       RWC     0      [15:0]
0x024          ``CNT_BAD_HEADER``     RWC     0      [15:0]
0x028          ``CNT_WRONG_STEP``     RWC     0      [15:0] atoms and markers
0x02C          ``CNT_PARITY``         RWC     0      [15:0] received atoms and scanned records
0x030          ``CNT_WRITE_PARITY``   RWC     0      [15:0]
0x034          ``CNT_RANGE``          RWC     0      [15:0]
0x038          ``CNT_WRITE_REFUSED``  RWC     0      [15:0]
0x040 + 4N     ``TX_CREDITS`` N       R       0      [4:0] router credits held for port N
0x058          ``MARKERS``            R       0      [25:0] marker mask by source index
0x05C          ``ATOMS``              R       0      [10:0] atoms accepted at the receive ports,
                                                     [26:16] atoms written into slots or dropped as
                                                     overflow, both modulo 2048
0x060          ``DEPARTED``           R       0      [10:0] atom flits sent on the torus ports
0x400 + 8c     ``CELL_A`` c           R       0      [8:0] startA, [25:16] countA of cell c
0x404 + 8c     ``CELL_B`` c           R       0      [8:0] startB, [25:16] countB of cell c
=============  =====================  ======  =====  =================================================

RW1C bits are cleared by writing 1. RWC counters are cleared by a write of any
value. The counters saturate at 0xFFFF and add every event of a cycle, one per
port where the event is per port. A count shows one cycle after the flag that
the same event sets.

The phase codes are 0 idle, 1 close, 2 scan, 3 drain, 4 count, 5 scatter and
6 done. ``STATUS`` is read as the core holds it when it performs the access.
In ``TX_CREDITS``, a ``txN_credit`` pulse counts from cycle 2 after the edge
that samples it, and a sent flit from cycle 2 after the edge at which
``txN_valid`` rises.

``STEP`` goes up by one at each entry to done and wraps from 0xFFFF to 0.
Writes are taken only in idle and done. ``MARKERS``, ``ATOMS`` and
``DEPARTED`` are cleared at each entry to done, so during done they show the
next step's early markers and atoms.

``TIMEOUT`` ends the drain once the cycles spent in drain reach or exceed a
nonzero value, checked every cycle. ``FORCE_END`` ends the drain at once. Both
lead to count with the atoms kept in their slots, as Lamballe-AMU plan,
Drain timeout and forced end describes.

===  =================  ====================================================  ======================
Bit  Flag               Set by                                                Counter
===  =================  ====================================================  ======================
0    drain timeout      a drain ended by ``TIMEOUT``
1    forced end         a drain ended by ``FORCE_END``
2    overflow           an arrival dropped because the box was full           ``CNT_OVERFLOW``
3    bad header         receive check 1                                       ``CNT_BAD_HEADER``
4    wrong step         receive check 2                                       ``CNT_WRONG_STEP``
5    record parity      receive check 3, or a scanned record with bad parity  ``CNT_PARITY``
6    write parity       a channel write with bad parity in idle or done       ``CNT_WRITE_PARITY``
7    range error        a scanned atom with a coordinate outside              ``CNT_RANGE``
                        [-2^24, 2^25)
8    write refused      a channel write taken outside idle and done           ``CNT_WRITE_REFUSED``
===  =================  ====================================================  ======================

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A channel write and the scan
     - They cannot meet. Ready is low in close and scan, and a write taken
       before ready falls is stored before the snapshot and is scanned.
   * - A channel write and an arrival
     - They cannot meet, because writes are stored only in idle and done and
       arrivals are placed only in scan, drain and count.
   * - An arrival write and a channel read on one slice's SRAMs
     - The arrival write goes first in a cycle where both wait, then pending
       retries, then the read. A read of the slot being filled returns zeros
       or the new record, and the order is free. From the arrival's visible
       cycle on, the read returns the record. Without contention, a slot read
       taken at the 5th edge or later after the edge that samples the flit
       returns the record. The record is written at the 6th edge, so the
       arrival is visible in cycle 7.
   * - A channel read and a pending departure of the same slot
     - The read returns the record as stored (not rebased) until the exchange
       takes the atom, and zeros after. The order is free.
   * - Two requests of one channel to one slot
     - They are performed in request order.
   * - Two channels' list or table reads
     - The top serves the list and table reads of every channel and of the
       register port one at a time, in rotation, a list read in one cycle and
       a table read in three. Each channel keeps its own request order, and
       the order between channels is free.
   * - A list read and a scatter write to one word in one cycle
     - The read returns the old word.
   * - A register write of ``STEP`` during a step
     - It is ignored outside idle and done. In idle or done it takes effect at
       once, and flits already checked keep their outcome.
   * - ``CONTROL.START`` or ``step_start`` while a step runs
     - Ignored. Both in one cycle in idle or done start one step.
   * - ``FORCE_END`` outside drain
     - Ignored. In drain it ends the drain and sets its flag, even in a cycle
       in which the drain would have ended anyway. With a timeout in the same
       cycle both flags are set.
   * - ``TIMEOUT`` written during drain
     - The new value applies from the next cycle. If the drain has already
       lasted that long, it ends then.
   * - ``NODE`` or ``HALO`` written during a step
     - The new value applies to flits packed and atoms scanned or placed after
       the write. Software should write them only in idle or done.
   * - A marker repeated
     - No change and no count.
   * - A marker of the next step in idle or done, or in the drain of this step
     - In idle or done it is kept, because ``STEP`` has already advanced. In
       drain its step number differs from ``STEP`` and it is dropped as wrong
       step.
   * - An error event and a write clearing its flag or counter in one cycle
     - The flag stays set, and the counter is cleared and then counts the
       event.
   * - A core reset during a register access
     - If ``reg_ack`` has not risen, the access is performed after the
       release and acknowledged then, and a write performed before the reset
       is performed again. If it has risen, the access is complete and the
       reset clears its effect like any other register value.
   * - A register-domain reset during a register access
     - ``reg_ack`` falls with the reset. The core completes the access it has
       seen, with no acknowledge, and the master must hold address and data
       for two core cycles after asserting ``rst_reg_n``.

Scan
====

Chains never mix the two clock domains. Slice K uses ``scan_in[6K+5:6K]``,
the exchange ``scan_in[37:24]``, the top's core logic ``scan_in[43:38]`` and
the register port ``scan_in[44]``, each with the ``scan_out`` bit of the same
index. In ``shift`` both clocks run at 100 MHz and ``scan_en`` and
``test_mode`` are 1, and both reset pins are held high.
