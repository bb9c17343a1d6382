Batken-RDO interface
====================

Batken-RDO takes the candidate modes of one coding unit, scores each as J = D + λR and returns the winner. Residual blocks come
in on four 256-bit ports, candidate descriptors on a 128-bit port, and the block returns one 64-bit result beat per group and the
winner's residual on a 512-bit port. Firmware reaches the control registers over APB. This page gives everything that is seen at
the ports and registers, and is the reference for the testbench and the model.

Ports
-----

Every core-side port is a valid/ready port on the rising edge of ``core_clk``. A transfer happens in a cycle where both valid and
ready are high. A sender keeps valid and data stable until the transfer. Ready outputs come from registers and never depend
combinationally on an input valid.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz (909 ps) in functional mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``residN_valid``, ``residN_data`` (N = 0 to 3)
     - in
     - 1, 256
     - core_clk
     - one 4x4 residual block per beat
   * - ``residN_ready``
     - out
     - 1
     - core_clk
     -
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 128
     - core_clk
     - group header and candidate descriptors
   * - ``desc_ready``
     - out
     - 1
     - core_clk
     -
   * - ``result_valid``, ``result_data``
     - out
     - 1, 64
     - core_clk
     - one result beat per group
   * - ``result_ready``
     - in
     - 1
     - core_clk
     -
   * - ``winres_valid``, ``winres_last``, ``winres_data``
     - out
     - 1, 1, 512
     - core_clk
     - winner residual, two blocks per beat of a bank pair
   * - ``winres_ready``
     - in
     - 1
     - core_clk
     -
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     -
     - apb_pclk
     - APB slave (AMBA APB3)
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - apb_pclk
     -
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - in
     -
     - core_clk
     - scan shift, held at 0 in functional mode
   * - ``scan_out[7:0]``
     - out
     -
     - core_clk
     - scan chain outputs

Groups
------

A group is the candidates of one coding unit, all of one size: 1 to 16 candidates of 16x16, or 1 to 4 candidates of 32x32. It is
sent as one header beat followed by one candidate beat per candidate on the descriptor port, and as residual beats on the four
residual ports. A 16x16 candidate has 16 blocks and takes 4 beats on each residual port. A 32x32 candidate has 64 blocks and takes
16 beats on each port. Candidate k of a 16x16 group is residual beats 4k to 4k+3 of every port, and of a 32x32 group beats 16k to
16k+15. Which block of a candidate goes on which port and beat is free, since the cost does not depend on it.

The descriptor and residual streams of a group are independent. The block accepts a group's residual beats only after it has taken
the group's header (see `Sequencing`_), so a sender may present them at any time. Upstream units must send whole groups, and after
a core reset they restart at a group boundary.

The residual ports carry no group marker, so the block frames them by the header's count. It takes the beats of ``COUNT_M1`` + 1
candidates for every header it takes, the clamped ones included (see below), and the beats beyond the fourth candidate of a clamped
group are accepted and discarded. A header that arrives early still opens its own group (see below), so a malformed descriptor
stream upsets only its own group as long as the sender supplies the residual beats that each header announces.

Residual beat
~~~~~~~~~~~~~

A beat carries one 4x4 block of 16 samples in 16-bit containers. Sample (row r, column c) is ``data[64r+16c+15 : 64r+16c]``. Its
value is the 11-bit two's complement number in the low 11 bits of the container (-1024 to 1023). Bits 15 to 11 of each container
are ignored by the cost but stored, and the winner's residual returns them as received.

Descriptor beats
~~~~~~~~~~~~~~~~

Bit 0 of every descriptor beat is its type: 1 for a header, 0 for a candidate. Reserved bits are ignored.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``TYPE``
     - 1
   * - 1
     - ``SIZE``
     - 0 for 16x16, 1 for 32x32
   * - 5:2
     - ``COUNT_M1``
     - number of candidates minus one
   * - 13:6
     - ``TAG``
     - returned in the result beat
   * - 29:14
     - ``LAMBDA``
     - λ, unsigned Q8.8
   * - 45:30
     - ``KAPPA``
     - κ, unsigned Q8.8
   * - 60:46
     - ``AZ_THRESHOLD``
     - all-zero threshold for the current QP, 15 bits
   * - 76:61
     - ``CBF_COST``
     - rate of an all-zero block (coded-block-flag cost), 1/256-bit units
   * - 82:77
     - ``STORE_BASE``
     - snapshot slot of candidate 0's end state; candidate k stores to ``STORE_BASE + k``
   * - 83
     - ``LOAD_EN``
     - load the starting context state from ``LOAD_SLOT``
   * - 89:84
     - ``LOAD_SLOT``
     - snapshot slot to start from when ``LOAD_EN`` is set
   * - 127:90
     - reserved
     -

.. list-table:: Candidate beat
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``TYPE``
     - 0
   * - 4:1
     - ``NBINS``
     - number of header bins, 0 to 12
   * - 7:5
     - reserved
     -
   * - 8i+13 : 8i+8
     - ``CTX[i]``
     - context index of bin i (i = 0 to 11)
   * - 8i+14
     - ``BYPASS[i]``
     - bin i is a bypass bin
   * - 8i+15
     - ``VALUE[i]``
     - value of bin i
   * - 127:104
     - reserved
     -

The block checks each descriptor beat as it enters the four-entry descriptor buffer, in the cycle after the port takes it. A beat
that finds the buffer full waits in the port, with ``desc_ready`` low, and is checked in the cycle in which ``desc_ready`` is high
again. A stray candidate beat is checked and dropped in the cycle after the port takes it, and a header where a candidate is due
sets FORMAT as its first empty candidate enters the buffer. The checks are:

- Beats are dropped until a header arrives, so a candidate beat outside a group is discarded and sets ``ERROR.FORMAT``.
- A 32x32 header with ``COUNT_M1`` above 3 is clamped to 4 candidates, and sets ``COUNT_CLAMPED`` in ERROR and in the group's result.
  Candidate beats past the fourth are dropped as beats outside a group. The residual ports still take all ``COUNT_M1`` + 1
  candidates' beats (16 on each port per candidate) and discard those past the fourth candidate, so the next group's residual is
  framed correctly.
- If ``STORE_BASE`` + count - 1 exceeds 63 (count after clamping), the slot range is refused. The group is scored normally, but
  none of its candidates' end states is stored, and the next group starts from this group's own starting state unless its header
  sets ``LOAD_EN``. ``SLOT_REFUSED`` is set in ERROR and in the result.
- A candidate beat with ``NBINS`` above 12 is costed with 12 bins, and sets ``FORMAT`` in ERROR and in the result.
- A header beat where a candidate beat is expected ends the group: every candidate still due is taken as a candidate with no
  bins, ``FORMAT`` is set in ERROR and in the group's result, and the header then opens its own group as usual. The descriptor
  port takes no beat while the empty candidates are added, one a cycle while the descriptor buffer has room.

Result beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``TAG``
     - header's tag
   * - 11:8
     - ``WINNER``
     - index of the winning candidate
   * - 36:12
     - ``J``
     - winner's cost, 25 bits
   * - 56:37
     - ``R``
     - winner's rate, 20 bits, 1/256-bit units
   * - 57
     - ``COUNT_CLAMPED``
     - header count was clamped
   * - 58
     - ``SLOT_REFUSED``
     - store slot range refused
   * - 59
     - ``FORMAT``
     - a candidate beat of the group was malformed
   * - 63:60
     - 0
     -

Winner residual
~~~~~~~~~~~~~~~

The winner's blocks leave in the order of its residual beats. For each beat index b of the winner (0 to 3 at 16x16, 0 to 15 at
32x32), two 512-bit beats leave: first ``{resid1 beat b, resid0 beat b}`` and then ``{resid3 beat b, resid2 beat b}``, with the
lower-numbered port in bits 255:0. Each 256-bit half is the beat exactly as it was received. A 16x16 winner takes 8 beats and a
32x32 winner 32. ``winres_last`` is high on the last beat. Each output port keeps group order, and the order between result beats
and winner beats is free.

Cost
----

Each 4x4 block X is transformed as Z = H X Hᵀ with the Hadamard matrix whose rows are (1, 1, 1, 1), (1, 1, -1, -1),
(1, -1, -1, 1) and (1, -1, 1, -1), as in "VLSI Oriented Fast Multiple Reference Frame Motion Estimation Algorithm for H.264/AVC",
section 2. Coefficients lie between -16384 and 16376. For each block:

- SATD = (Σ|Z(i,j)| + 1) >> 1, at most 2^17.
- The block is all-zero when every |Z(i,j)| is below ``AZ_THRESHOLD``. A threshold of 0 makes no block all-zero.
- Its rate is ``CBF_COST`` when it is all-zero, else min((``KAPPA`` × SATD) >> 8, 2^20 - 1).

For candidate k:

- D(k) is the sum of its blocks' SATDs (24 bits, no overflow is possible).
- RR(k) is the sum of its blocks' rates, saturated at 2^20 - 1.
- HR(k) is the sum of its header bins' costs (below).
- R(k) = min(HR(k) + RR(k), 2^20 - 1).
- J(k) = D(k) + ((``LAMBDA`` × R(k) + 2^15) >> 16), 25 bits.

The winner is the candidate with the lowest J. Among equal costs the lowest index wins.

Header bins
~~~~~~~~~~~

A context holds a 6-bit probability state and the MPS value. The 64 contexts start a group from the starting state (see
`Snapshot slots`_). Bins of a candidate are costed in order. A bypass bin costs 256 and leaves the contexts alone. A regular bin of
value v on context c with state s and MPS m costs ``COST_MPS[s]`` when v = m and ``COST_LPS[s]`` otherwise, and updates the context
by the state transition process of H.265, subclause 9.3.4.3.2.2: after an MPS, s becomes min(s + 1, 62); after an LPS, s becomes
transIdxLps[s], and m flips when s was 0. A state of 63 is taken as 62 for both cost and transition.

The cost tables are in 1/256-bit units, with p(s) = 0.5 × α^s and α = (0.01875 / 0.5)^(1/63), the probability model behind the
same subclause: ``COST_LPS[s]`` = round(-256 log2 p(s)) and ``COST_MPS[s]`` = round(-256 log2(1 - p(s))), rounding halves up.
model/cabac.py computes both tables, and the RTL's copy is generated from it.

Each candidate starts from the group's starting state, not from the previous candidate's end. Its end state (the contexts after its
last bin) is stored to snapshot slot ``STORE_BASE`` + k unless the range was refused. A candidate with no bins is one empty batch:
it takes one cycle, its header rate is 0, and its end state, which it stores like any other, is the group's starting state. A
chain from such a winner therefore starts the next group from the same state as this one.

Snapshot slots
~~~~~~~~~~~~~~

The snapshot memory has 64 slots, each holding one full context plane of 448 bits. Context c occupies bits 7c+6 to 7c of a slot:
bits 7c+6 to 7c+1 are its state and bit 7c its MPS. The group's starting state is:

1. the content of ``LOAD_SLOT`` when the header sets ``LOAD_EN``, else
2. the content of the previous group's winner's slot (its ``STORE_BASE`` + ``WINNER``) as this group's header is taken, when the
   previous group stored its end states, else
3. the previous group's starting state. After a core reset the starting state is all zero (state 0, MPS 0 in every context).

Slot contents survive a core reset. Firmware writes initial states to slots over APB (INIT_CMD).

Sequencing
----------

The block works on one group at a time, with the next group's header work overlapping the current group's read-out:

1. The block takes a header from the descriptor buffer once CTRL.ENABLE is set and the previous group has been decided, and loads the
   starting state.
2. Header bins run at up to four bins a cycle, in batches of bins with distinct contexts (bypass bins never conflict). A batch
   closes before a bin whose context is already in it and never crosses a candidate. A candidate takes as many cycles as it has
   batches, and at least one. Twelve bins take three cycles when each run of four has distinct contexts.
3. The residual ports open for the group once its header has been taken and the previous winner's last bank word has been taken
   from the bank outputs into the read-out, because a macro's output is not defined during a write and the next group's beats
   are written to the banks in every cycle. The four ports advance in lock step: a port takes a new beat when its holding register
   is empty or when all four are full. The ports close after the group's last beat, or for a clamped group after its last
   discarded beat.
4. When every candidate is costed, the winner is decided, the result beat is queued, the winner's residual is read out, and the next
   group's header is taken.

With every input valid and every output ready, a group of sixteen 16x16 candidates with twelve header bins each (at most four batches
a candidate) takes at most 96 cycles from its first accepted residual beat to its last winner beat, and the last winner beats of
consecutive groups are at most 96 cycles apart. A 32x32 group takes longer (its winner alone is 32 beats) and has no target.

CTRL.ENABLE low stops the block from taking a new header. A group already taken finishes, result and winner residual included.

Registers
---------

APB3 slave, 32-bit words on byte addresses, ``apb_paddr[1:0]`` ignored. Every access completes with one wait state, and
``apb_pready`` is high for exactly one cycle of each access phase and low at every other time. ``apb_pready`` and ``apb_pslverr``
are low in every cycle in which the internal APB reset is asserted (in scan mode, whenever ``apb_presetn`` is low). The first
access after an APB reset may wait up to four cycles while the reset synchronizer releases. An access to an unmapped address reads
0, writes nothing and answers with ``apb_pslverr``. Bits that the table does not name read 0, and writes to them are ignored. A
write to STATUS or GROUPS changes nothing and answers without ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE: the block may take new headers
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] ACTIVE: a header is taken whose result beat has not yet left. [1] INIT_BUSY: a slot initialization is in progress. It
       is set by the taken INIT_CMD write itself and falls once the core has written the slot and the handshake has closed.
       [2] CORE_RESET: set from the first core edge in reset until 48 core cycles after the core leaves reset, so that every core
       reset is seen, however short. ACTIVE and CORE_RESET are synchronized from the core side and lag it by two to three APB
       cycles.
   * - 0x008
     - ERROR
     - W1C
     - 0
     - [0] COUNT_CLAMPED, [1] SLOT_REFUSED, [2] FORMAT. Set by the event, cleared by writing 1. A set and a clear in the same cycle
       leave the bit set.
   * - 0x00C
     - GROUPS
     - RO
     - 0
     - [15:0] result beats sent since the core reset, modulo 2^16, Gray-coded across the crossing and read in binary. The count
       lags a result beat by three to four APB cycles. After a core reset the core walks the Gray-coded count down to 0 one bit
       per core cycle, and GROUPS reads 0 while STATUS.CORE_RESET reads 1, so every read gives the count from before or from
       after the reset.
   * - 0x010
     - INIT_CMD
     - RW
     - 0
     - write: [5:0] SLOT, starts writing INIT_DATA to that slot. Read: [5:0] the slot of the last INIT_CMD write taken since the
       APB reset (0 before one), [8] INIT_BUSY (the same flag as STATUS.INIT_BUSY).
   * - 0x040 to 0x074
     - INIT_DATA0 to INIT_DATA13
     - RW
     - none
     - 448-bit staging of one context plane, INIT_DATA0 holding bits 31:0

A write to INIT_CMD, or to INIT_DATA, while INIT_BUSY is set answers with ``apb_pslverr`` and changes nothing. So does a write to
INIT_CMD while STATUS.CORE_RESET is set. The staging registers have no reset. They keep their value through both resets and are
held stable until the core acknowledges the write.

Faults cross to the APB side in reports at least 16 core cycles (14.5 ns) apart. A fault is held back for a later report only when
a report has left less than 16 core cycles before it, and none counts from before the APB reset. ERROR sets the bits of each
report at least one APB cycle after those of the report before. For example, if the first fault recorded after an APB reset is
that of a stray candidate beat and the next one, checked in the following core cycle, is a header's refused slot range, ERROR
holds FORMAT alone for at least one APB cycle before SLOT_REFUSED is set.

Shared resources
----------------

Several requests can meet on one slot or bank. The outcome in each case:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - INIT_CMD names a slot that a group in flight stores to or loads from, or the slot from which the next group without
       ``LOAD_EN`` will chain
     - The order is free. The initialization waits for a cycle in which the snapshot port is idle, so the slot ends up holding either
       value, and a load may see either. Firmware initializes slots that no group in flight names (slots 16 to 63 by default).
   * - A header's ``LOAD_SLOT`` lies in its own store range
     - The load happens before any of the group's stores, so the group starts from the slot's earlier content.
   * - A header's ``LOAD_SLOT`` is a slot that the previous group stored
     - That group's stores all precede the load, so the group starts from that candidate's end state.
   * - A residual beat arrives while the previous winner is still being read
     - It is not accepted (ready stays low) until the winner's last bank word has been taken from the bank outputs into the
       read-out, so no bank word is overwritten before it is read and no write meets an output that is still needed.
   * - A clamped group's beats past its fourth candidate arrive while its winner is read
     - They are accepted and discarded. They reach no lane and no bank, so the bank port serves the read-out alone, and the next
       group's beats are taken only after the last discarded beat and the winner's last bank word.
   * - An ERROR event and a W1C write of the same bit in one APB cycle
     - The bit stays set.
   * - A write to INIT_DATA during an initialization
     - Refused with ``apb_pslverr``, so the slot gets the data that was staged at INIT_CMD.

Resets
------

Both resets are active low and asynchronous at the pin. Each passes through a two-flop synchronizer into a synchronous internal reset,
so it takes effect on the second rising edge of its own clock and must be held for at least four cycles of that clock, which must
run. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n`` alone
     - every core-side queue and pipeline, the group in flight (its result is never sent), both context planes (every entry to
       state 0, MPS 0, whether or not it was written since the last restore), the GROUPS count
       and an initialization that has not yet been written. Every ready output and ``result_valid`` and ``winres_valid`` are low
       while it is asserted.
     - the APB registers, CTRL.ENABLE included, the staging and the snapshot slots. An initialization that was pending is written
       once the core leaves reset, with the same data.
   * - ``apb_presetn`` alone
     - CTRL (ENABLE falls), ERROR, and the initialization request
     - the core's work: the group in flight finishes and no new header is taken until ENABLE is set again. The staging and the slots
       keep their content. An initialization that the core had already started completes.

After either reset the first transfer may come in the first cycle after the reset ends. Ready outputs may rise from that cycle.

A core reset may lose the fault of a descriptor beat that it drops: one waiting in the port, or one taken at the last edge before
``desc_ready`` falls. When an APB reset meets an initialization that waits for a core reset to end, the slot keeps its old content
or gets the new data.

The APB reset clears ERROR together with the history of its crossing. After an APB reset, however short (one edge in scan
capture), ERROR holds no fault checked before ``apb_presetn`` rose and every fault checked more than one core cycle after it rose.
A fault checked within that cycle may or may not be recorded. `Scan`_ gives the one exception in scan capture.

Scan
----

``scan_en`` and ``scan_mode`` are held low in functional mode. With both high and both clocks at 100 MHz in phase from the tester,
the flops shift on eight balanced chains from ``scan_in[i]`` to ``scan_out[i]``. Until the chains are stitched the scan outputs are
tied low.

With ``scan_mode`` high and ``scan_en`` low, as in a capture cycle, the block works as in functional mode, except that each reset
pin bypasses its synchronizer so that the tester controls the reset directly. The logic behind a pin is in reset at every rising
edge of its clock at which the pin is low, and leaves reset at the first edge after the pin rises. One such edge is a complete
reset with the outcome given in `Resets`_, and the four-cycle minimum does not apply. For example, when ``core_rst_n`` is low over
one ``core_clk`` edge in the middle of a group, every ready output, ``result_valid`` and ``winres_valid`` are low while the pin is
low, the group's result is never sent, the next group's first beats may be taken at the first edge after the pin rises, and that
group starts from the all-zero state unless its header sets ``LOAD_EN``. After ``apb_presetn`` rises, the first access completes
with one wait state. A fault checked in the last core cycle before ``apb_presetn`` rises, or in the cycle in which it rises, is
recorded in ERROR.

Because the synchronizers keep sampling the pins in scan mode, ``scan_mode`` may change only while both reset pins are high and
have been high for at least two cycles of each clock. Otherwise a reset pulse that is still in a synchronizer is applied again.
