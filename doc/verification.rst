Batken-RDO verification
=======================

The top-level testbench, ``batken_rdo_tb`` in tb/batken_rdo_tb.sv, drives ``batken_rdo`` at its ports and checks every result beat,
every winner beat and the registers against the interface specification. It was written from that specification alone. Expected
outputs come from the reference model (model/rdo_model.py) through scripts/gen_cases.py, which writes each case as plain hex files
under tests/cases/NAME. The bench runs under Verilator with ``--binary --timing`` from the repository root, one run per set of
plusargs.

Structure
---------

The core clock runs at the period given by ``+period_ns`` (0.909 ns in sign-off), with both halves in whole picoseconds so
that the period is exact. The APB clock runs at 10 ns and starts 3.7 ns late, so that its edges fall between the core clock's.
Groups marked for scan capture run with the capture clocks, both at 10 ns in phase, as a tester drives them. Before the first
such group the bench lets every earlier group finish, parks the APB clock low after a falling edge and drives both clocks from
the core clock's process. Before the next group without the mark, or before the final register checks, it goes back to the
run's clocks and restarts the APB clock 3.7 ns into a core cycle, as at the start.

The bench is one module with these parts:

- A descriptor driver and four residual drivers, one per port. Each walks the case's beats group by group and keeps valid and data
  stable until the transfer. With ``+gap_pct`` each driver leaves a random number of idle cycles before a beat. Between groups the
  sequence can have the descriptor driver send a stray beat, a candidate beat of all zeros, which the block must drop with a
  FORMAT fault.
- Ready generators for the result and winner ports, high in every cycle unless ``+ready_pct`` makes them random. A group that
  is to be reset with its result waiting holds both low once every earlier beat has arrived, and a winner stall (below) holds
  ``winres_ready`` low.
- A result monitor and a winner monitor. They compare every beat in order with result.hex (or result_alt.hex for groups whose
  initialization may or may not have landed) and winres.hex, and report the group, the field, the expected value and the value
  seen. ``winres_last`` must be high on exactly the group's last winner beat.
- Protocol checks on every core cycle. Result and winner data must hold while valid is high and ready low. Ready and valid
  outputs must not be unknown once reset has acted. Every ready output, ``result_valid`` and ``winres_valid`` must be low on
  every edge at which the logic behind them samples its internal reset, which is from the third core edge after the pin falls
  to the second edge after it rises. The same holds for ``apb_pready`` in an APB reset. In scan mode, where the pins bypass
  the synchronizers, these are the edges at which the pin is low. There ``apb_pready`` and ``apb_pslverr`` must be low at
  every APB edge with ``apb_presetn`` low, whether or not the sequence has placed the reset itself.
- An APB3 master. Every access must complete with at most one wait state. The first access after an APB reset starts in the
  first APB cycle after ``apb_presetn`` rises, while the synchronizer still holds the internal reset, so it may take three more.
  In scan mode it must complete with one wait state.
  ``apb_pready`` must be high for exactly one APB cycle per access, in its access phase. APB3 lets PREADY take any value
  while PENABLE is low, so this is stricter than the protocol. It holds because the slave registers ``apb_pready`` from the
  access, and it catches a slave that commits an access twice.
- A sequence that applies the resets, enables the block, programs slot initializations and opens each group to the drivers.
  It changes its signals a quarter of a core period (or 1 ns on APB) after the clock edge, never on it. Verilator lets a
  nonblocking write from a suspended process reach flops on the same edge, so driving on the edge would race the design.
- A watchdog that fails a run after 20,000 core cycles plus 4,000 for each group.

The residual banks and the snapshot macros are simulated with tb/models/fakeram7_64x256.sv, which sign-off also uses for
RTL and netlist simulation. The kit has no behavioural model of the macro, and its output is not defined in a write cycle, so
the model drives the written word onto ``rd_out`` in that cycle. A design that expects a read word to stay on the output
through a write then fails.

At the start both resets are applied together, and the core leaves reset only after the APB side, since CTRL.ENABLE has no
defined value before the APB reset has acted. The result and winner readies stay low until the core reset has acted, so that
a random gate-level start cannot produce a beat. Every run but the register run then polls STATUS until CORE_RESET has
cleared. It stays set for 48 core cycles after release, and an INIT_CMD written before then is refused.

A run passes only when every beat matched, the expected numbers of result and winner beats arrived, no extra beat came in the
200 cycles after the last one, and the final register checks held. Its last line is then ``BENCH PASS``. Any mismatch prints a
``BENCH FAIL`` line at once, and the run stops after ten of them.

Groups and resets
-----------------

Groups follow each other without a pause, so the descriptor and residual drivers run ahead of the block and the next group's beats
wait at the ports. A group with slot initializations is held back until they are written. For each one the bench writes
INIT_DATA0 to INIT_DATA13 and INIT_CMD, polls STATUS.INIT_BUSY until it clears, and checks that INIT_CMD reads back the slot.

Each group has one 64-bit word in groups.hex with its numbers of descriptor, residual and winner beats, flags for the resets
and stalls below, the winner beat at which a stall starts, the setting of a directed reset (its edge after the header, its
length in APB edges, or its phase), and a mark for the capture clocks. The descriptor beats of a group end where the next
group's header is sent, so a header that cuts a group short is sent with the group it cuts. The flags ask for:

- A core reset mid-group comes once the group's descriptor beats and half of its residual beats are in, all earlier results
  have arrived and 20 more cycles have passed. The pin is held low for eight core cycles. From the third edge on, the next
  group's first beats are presented at low readies, so they go in the first cycle that the block accepts them after release.
- An APB reset mid-group comes once the group's first residual beat is accepted and lasts four APB cycles. The first access
  after it reads CTRL, which must be 0. The bench sets ENABLE again only after the group's result and winner beats have arrived,
  and checks that the next group's residual is not taken in the 150 cycles before.
- An APB reset during an initialization follows the INIT_CMD write at once. The result of the group that loads the slot may then
  be either of two values, since the write may or may not have started.
- A core reset during an initialization also follows the INIT_CMD write at once, after all earlier groups have finished. The
  write must land, which the group that loads the slot shows.
- A core reset with a result waiting comes once the group's result beat is held at a low
  ``result_ready`` and four more cycles have passed. The winner port is held too, so the group sends neither. The reset is
  judged like the one mid-group, and ``result_valid`` must fall with the internal reset although a beat was waiting.
- A repeated initialization around a core reset takes the group's last two initializations, which carry
  the same data to two slots. The bench writes the first INIT_CMD without polling and the second one a single idle APB cycle
  later, which can fall in the cycles where the request has dropped but the core's acknowledge has not yet been seen to fall.
  The core pin goes low after the second write's setup cycle for 24 core cycles. Each write refused with ``apb_pslverr`` is
  repeated, and the accepted one must land, which the group that loads the second slot shows. All earlier groups finish first.
- A winner stall holds ``winres_ready`` low from a chosen winner beat of the group on, for 100 cycles counted from the first
  cycle in which ``winres_valid`` is high. Meanwhile every driver presents a beat in every cycle, so the next group's header
  is taken and its residual waits at all four ports. The run fails if the stall ends before that header was taken, if a port
  that still has beats of the next group was idle in more than one cycle of it, or if a stall did not take place. Each stall
  prints how many residual beats went in during it. The bench does not judge that number, because it depends on how many
  winner words the read-out holds, but a bank word that the next group overwrites before it is read shows up as a wrong
  winner beat.
- A core reset in scan mode is a mid-group core reset with ``scan_mode`` high from the cycle after the group is opened to the
  drivers. The pin goes low right after the last beat of the group's half residual goes in, while the lanes and the accumulator
  still hold its blocks, and stays low over a single core edge. The next group's beats are presented from that edge on.
  ``scan_mode`` falls four cycles after release, once the synchronizer has let the pulse pass. Candidate 0 of the next group
  wins, so a block that the reset leaves behind in the accumulator changes J.
- APB resets with faults come after the group has finished and before the next one is opened, first with ``scan_mode`` low
  and then with it high. Each time the bench sends a stray beat and checks that ERROR reads FORMAT, applies an APB reset of
  four APB cycles and sends a second stray beat two cycles into it, which must go in while the pin is low. Four APB cycles
  after the first read of CTRL, ERROR must read 0. A third stray beat after release must set FORMAT again, which is then
  cleared. ENABLE is set again at the end.
- Faults one core cycle apart after an APB reset come before a group whose header has a refused slot range, once every earlier
  group has finished. The bench holds the APB pin low for four APB cycles and lets it rise a quarter core period after the edge
  that puts a stray beat on the descriptor port. The stray beat then goes in at the first core edge after release and the group's
  header at the next, and the run fails if either goes in at another edge. The bench reads ERROR back to back until both FORMAT
  and SLOT_REFUSED are set, and no read may show SLOT_REFUSED without FORMAT. Each read takes three APB cycles, so these groups
  come in sets of three whose polling starts one, two and three APB cycles after release. Together they read ERROR at every APB
  edge, and since the interface specification (Registers) puts the two reports at least one APB cycle apart, at least one read of
  the set must show FORMAT alone. CTRL must then read 0. ERROR is cleared and ENABLE set.
- A core reset in scan capture while header bins are costed comes a set number of core edges after the group's header is
  taken. The group starts alone with ``scan_mode`` high, and its result and winner readies are held low, so that a late reset
  still drops it. The pin is low over that one edge, at which every driver drops the rest of the group and presents the next
  group's beats. ``scan_mode`` falls once that group's result is in. The run fails if the pin was low over any other edge.
- A short APB reset in scan capture follows a 32x32 group with a count of 6, which runs with ``scan_mode`` high. Once the
  group has finished, ERROR must read COUNT_CLAMPED alone, is cleared and must read 0. Then ``apb_presetn`` is low over the
  set number of APB edges, and no descriptor beat is sent. The first access must complete with one wait state, and eight
  reads of ERROR after it must all give 0.
- Accesses cut by an APB reset come after the group has finished. In scan mode a read and a write of CTRL have the pin fall
  after their first access cycle, low over one and three edges. With ``scan_mode`` low a read and a write have it fall just
  before their setup cycle and stay low for four edges, so that the access phase begins at the second edge and meets the
  internal reset at the third. ``apb_psel`` and ``apb_penable`` stay high until the pin rises. ``apb_pready`` must be low at
  the edge where the access would have completed, and the first read after release must give CTRL 0.
- A short core reset comes after the group's result. The pin is low for four core cycles from the set core edge after an APB
  edge. From two reads before it, STATUS or GROUPS is read 16 times back to back, three APB cycles a read. With STATUS,
  CORE_RESET must read 1 at least once and 0 at the last read, and a GROUPS read right after the first 1 must give the count
  from before the reset or 0. With GROUPS, every read must give the count from before the reset or 0, the old count must not
  return after a 0, and the last read must be 0. Each reset prints its phase and the values read.

At the end of every run the bench reads STATUS (all clear), GROUPS (the number of result beats since the last core reset), CTRL
and ERROR. Unless the run had an APB reset, ERROR must hold exactly the faults that the descriptor stream contains. The bench
then clears one bit by writing 1 and checks that writing 0 changes nothing before it clears the rest.

The register run sends its groups one at a time. After each result it reads ERROR, which must hold exactly that group's faults,
clears it and reads GROUPS.

Runs
----

The bench has twelve runs. Each takes its case from tests/cases with the run's test name, except the register run, which
uses the malformed case (``+case=NAME`` picks another). The core reset and APB reset cases end in phases that
scripts/gen_cases.py appends after the case's own groups. Each phase draws from its own seed, so it does not change with
the groups before it. The findings are those of the design review table in design_review.rst.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Finding
   * - ``+test=workload``
     - twelve back-to-back groups of sixteen 16x16 candidates with twelve header bins each, a realistic header mix with shared
       context pairs, every input valid and every output ready, firmware slot loads; prints both throughput figures
     - DR-1, DR-4, DR-5
   * - ``+test=backpressure +ready_pct=60 +gap_pct=30 +seed=1``
     - mixed group sizes with random ready on the outputs and random gaps on the inputs. Then fourteen winner stalls, from each
       of the eight winner beats of a 16x16 group and from beats 0 and 27 to 31 of a 32x32 group, each while the next group
       waits at the ports
     - DR-1
   * - ``+test=backpressure +ready_pct=30 +gap_pct=10 +seed=2``
     - the same case with heavier output stalls
     - DR-1
   * - ``+test=size32``
     - 32x32 groups of one to four candidates, 32 winner beats each; prints the 32x32 latency
     - DR-5
   * - ``+test=contexts``
     - repeated contexts, bypass runs, empty candidates, loads of slots that the previous group stored, and a group of twelve
       regular bins on one context in every candidate; prints that group's cycles. Then 128 one-candidate groups, each
       starting from the previous one's end state, write every context through every write port with states 62, 1 and 0, and
       read each write back. Before those, three groups in which an empty candidate wins (candidate 3 of six, with empty
       candidates 0 and 5 beside it, candidate 0 of four and the last of five), each followed by a group without LOAD_EN that
       must start from the winning group's own starting state. Each winner's slot held another plane before
     - DR-4
   * - ``+test=states``
     - 86 one-candidate groups from two firmware planes that cost every state 0 to 63 on every batch position with an MPS
       bin and an LPS bin, under either MPS value
     -
   * - ``+test=extremes``
     - largest SATD, saturated rates, λ of 0xFFFF, κ of 0, state 63, ties, rounding of λR and samples with bits 15 to 11 set.
       Winners whose blocks set every magnitude bit of every coefficient on every port (one coefficient of ±16368 a block,
       then full-range random samples), and a threshold equal to one odd coefficient of each block
     -
   * - ``+test=malformed``
     - stray candidate beats, 32x32 counts of 5, 8, 10 and 16 (twice) clamped to 4 with the residual of every announced
       candidate sent, refused slot ranges (one of them clamped as well), bins above twelve, and header beats in the third
       and the last candidate position and in the third of a clamped group, each opening its own group with its own
       candidates and residual. Candidate beats past a clamped count come as strays, and ordinary groups of both sizes
       follow the clamps of 5 and 16. Two refused ranges would wrap onto firmware slots 8 and 0, which later groups load.
       ERROR is checked and cleared
     - DR-3
   * - ``+test=core_reset``
     - two core resets in mid-traffic and one while a result beat waits at a low ``result_ready``, each followed by groups
       that restart at the group boundary, with ready checks in reset and an access in the first cycle after it. The first
       reset lands while a candidate's bins are being costed and its end states stored, in a group that started from a
       firmware plane. The group after it has no LOAD_EN, so it must start from the all-zero state. Later groups load
       firmware slots. Last, a core reset of one edge in scan mode while the lanes hold a 32x32 group's blocks, in a group
       that loaded a firmware plane, followed by a group without LOAD_EN that candidate 0 wins. Two phases follow. The
       first, at the run's clocks, has 22 core resets of four core cycles between groups, after two to five results, at
       eleven offsets from an ``apb_pclk`` edge (about 0.8 ns apart), each offset once with STATUS and once with GROUPS
       read back to back around it. The group after each reset has no LOAD_EN. The second runs with the capture clocks and
       has 66 scan-mode core resets of one edge while header bins are costed, at each core edge from 5 to 70 after the
       header of a group of 8 to 16 realistic twelve-bin candidates. The group after each has ``KAPPA``,
       ``AZ_THRESHOLD`` and ``CBF_COST`` at 0 and no LOAD_EN, with either two empty candidates (R of 0) or one candidate
       of twelve MPS bins on contexts 0 to 11 (R of 3,072). Half of the dropped groups load a firmware plane
     - DR-1, DR-3, DR-6
   * - ``+test=apb_reset``
     - an APB reset in mid-group, the first APB read after it, and the enable that holds the next header back. Between two
       later groups, an APB reset in functional mode and one in scan mode, each with a fault before it, one in it and one
       after it. Then three groups, each opened right after an APB reset by a stray beat in the first core cycle and its
       header with a refused slot range in the next, where ERROR must show FORMAT alone before SLOT_REFUSED. A phase with
       the capture clocks follows, with short APB resets in scan mode of one, two and three edges after a clamp fault has
       been cleared, and four accesses to CTRL cut by an APB reset, two with ``scan_mode`` high and two with it low
     -
   * - ``+test=snapshot_init``
     - slot initializations between groups, a core reset and an APB reset each right after an INIT_CMD write, two
       initializations of one slot back to back, and an INIT_CMD repeated around a core reset, each followed by a group that
       loads that slot
     - DR-2
   * - ``+test=registers``
     - on the malformed case: reset values, CTRL read and write with the byte offset ignored, PSLVERR on unmapped addresses,
       staging read-back, INIT_CMD refused in core reset, INIT_DATA and INIT_CMD refused while INIT_BUSY, no header taken while
       ENABLE is 0, STATUS.ACTIVE, and ERROR and GROUPS after every group
     - DR-2, DR-3

The states run is there for the cost decode, which picks each position's cost by comparing its state with all 64 values.
In the first plane context c holds state c with MPS c mod 2, and in the second each state sits 32 contexts further on with
its MPS flipped. A candidate has twelve regular bins (the last of a plane eight) on distinct contexts, so bin i is costed on
position i mod 4 in its context's starting state, and the 43 candidates of a plane give every state on every position one MPS
bin and one LPS bin. Only the winner's rate reaches the result beat, so each candidate is a group of its own and a wrong cost
for any one state on any one position changes R. The generator takes the positions from the model's batches and stops unless
winners cost all 1,024 combinations of position, state, MPS value and bin value.

Figures
-------

The bench counts rising edges of ``core_clk``. For each group it keeps the cycle of the first residual beat accepted on any port
and the cycle of the last winner beat's transfer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measure
   * - ``group_cycles``
     - workload
     - largest latency from a 16x16 group's first accepted residual beat to its last winner beat
   * - ``group_period_cycles``
     - workload
     - largest interval between the last winner beats of consecutive groups, so only groups after the first count
   * - ``group32_cycles``
     - size32
     - largest latency of a 32x32 group, measured as ``group_cycles``
   * - ``worst_context_group_cycles``
     - contexts
     - latency of the group whose candidates all carry twelve regular bins on one context (the largest, if several do)

Sign-off holds ``group_cycles`` and ``group_period_cycles`` to 96. The other two figures are reported with no target.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. In run mutants-final the runs caught 29
of the first and all 20 of the second, and two others were proved equivalent. Three mutants that survived earlier benches are
caught now:

- ``mark_valid[3]`` in ``u_accum`` ignoring the core reset takes ``mark_valid[2]`` on a reset edge instead of 0. Since
  ``mark_valid[2]`` is cleared on that same edge, a reset of two edges or more hides the change, and in functional mode the pin is
  held low for at least four cycles. The reset of one edge in scan mode lets the block at that stage reach the accumulator after
  release, and the next group's J is wrong (``core_reset``).
- The scan-mode path of ``u_status.u_error_rst_sync`` stuck, with its pin input at 1, leaves the error logic out of reset in scan
  mode. The fault of the stray beat taken in the scan-mode APB reset then reaches ERROR (``apb_reset``).
- ``hold_count`` in ``u_status`` resetting to 1 instead of 0 was the survivor of mutants-final. After an APB reset, a fault that
  reaches the error logic in its first cycle out of reset then leaves one core cycle late, and a fault of another type in the next
  cycle leaves together with it instead of in a report of its own 16 core cycles after the first. ERROR sets both bits in the same
  APB cycle, so the faults one core cycle apart after an APB reset never read FORMAT alone (``apb_reset``, run folder
  broken-hold-count-reset). The change shows only in when a fault reaches ERROR, which is why it needed a case that lines the
  faults up with the release of the APB reset.

With that case in the bench, run mutants-order (``--only bench,mutants,coverage`` at commit a42ac95) caught 30 of 30 and 20 of
20, with one other mutant proved equivalent in each draw. Coverage stayed at 99.2% of lines and 98.8% of branches. The whole
sign-off runs signoff-8 to signoff-12 (runs/signoff.rst) gave the same figures.

Broken copies
-------------

Each check added for clamped and cut groups, winner stalls, the core reset in mid-candidate, empty winners, the scan-mode resets,
the faults around an APB reset and the order of faults after it was seen to fail once. For each fault below we put the edit into
a copy of the repository, with the bench and cases current when the row was added, and ran
``signoff run signoff/batken_rdo.toml --only design,bench`` there. The run folder carries the copy's name. Every run not listed
as failing passed. Two outcomes come from the copy's bench run by hand on one case, as noted.

.. list-table::
   :header-rows: 1

   * - Edit
     - Runs that must fail
     - Outcome
     - Run folder
   * - ``rdo_intake``: ``pending_last_beat`` from the clamped count, so a clamped group's ports close after its fourth
       candidate
     - ``malformed``, ``registers``
     - both fail at group 2, the group after the clamp of 8 (``group 2 result WINNER expected c got e``). By hand, on the
       malformed case cut to its groups from the clamp of 5 on, the bench fails at the ordinary group right after that
       clamp (``group 1 result WINNER expected 0 got 1``)
     - broken-intake-framing
   * - ``rdo_readout``: ``read_done = read_request && reads_left == 5'd1``, which frees the banks when the last read is
       issued
     - both ``backpressure`` runs
     - both fail on winner beats (``group 1 winner beat 7 bits 255:0 expected 0000fffe... got 0000...``). By hand with
       ``+test=backpressure`` alone (ready and gaps off), only the groups stalled from winner beats 3, 4 and 27 fail
     - broken-readout-release
   * - the same, with the earlier SRAM model whose output holds through a write
     - both ``backpressure`` runs
     - pass, and so does ``+test=backpressure`` alone
     - broken-readout-release-holding
   * - ``rdo_ctx_file``: ``rst`` removed from the enable of the base plane's clock gate
     - ``core_reset``
     - fails at group 3, the group after the mid-candidate reset (``group 3 result J expected 378 got 394``), and at
       group 7 after the second reset
     - broken-base-reset
   * - ``rdo_ctx_file``: ``rst`` removed from the enable of the working entries' clock gates
     - ``core_reset``
     - passes (see `What is not checked`_)
     - broken-working-reset
   * - ``rdo_bit_est`` and ``rdo_ctx_file``: an empty candidate does not store (``store_valid`` only when the last batch
       held a bin)
     - ``contexts``
     - fails at groups 9, 11 and 13, which chain from empty winners (``group 9 result J expected 88a got 897``).
       ``malformed`` and ``registers`` fail at group 5, which chains from a cut group's empty winner
     - broken-empty-store
   * - ``rdo_accum``: ``mark_valid[3]`` takes ``mark_valid[2]`` in reset as well, which is the mutant of ``mark_valid[3]``
       ignoring the core reset
     - ``core_reset``
     - fails at group 11, the group after the scan-mode reset (``group 11 result J expected 1cd got 246``, and R)
     - broken-accum-mark-reset
   * - ``rdo_status``: the error reset is 0 whenever ``scan_mode`` is high, which is the mutant of the stuck scan-mode path
       of ``u_error_rst_sync``
     - ``apb_reset``
     - fails at the scan-mode APB reset (``after group 2, scan mode, APB reset with a fault in it: register 008 expected
       00000000 got 00000004``)
     - broken-error-scan-reset
   * - ``rdo_apb_regs``: the error history holds its value in reset instead of following the synchronized toggles
     - ``apb_reset``
     - fails at the functional-mode APB reset, where the reset clears the toggle that the first stray beat set and the
       APB side takes that as a new fault (``after group 2, functional mode, APB reset with a fault in it: register 008
       expected 00000000 got 00000004``)
     - broken-error-history
   * - ``rdo_status``: ``hold_count`` resets to 1, which is the mutant that survived mutants-final
     - ``apb_reset``
     - fails at the faults one core cycle apart after an APB reset (``groups 4 to 6, faults one core cycle apart after an APB
       reset: ERROR never read 4 alone``). The three trials read ERROR as 0 then 6, 6, and 6, where the RTL gives 0 then 6,
       4 then 6, and 6
     - broken-hold-count-reset

Probe
-----

``make probe`` (scripts/run_probe.sh) builds the bench beside tests/probe/rdo_probe.sv, a second top that looks inside the
design, and runs ``workload``, ``contexts``, ``core_reset`` and ``snapshot_init`` with it. Each run must end in
``BENCH PASS`` and ``PROBE PASS`` with no ``PROBE FAIL`` line. The probe checks in every run that a bin reads the state that
a bin of the cycle before wrote to its context. In ``workload`` and ``contexts`` it also measures the cycles from a decision
to the next group's first bin, which must be at most 6.

In ``core_reset`` and ``snapshot_init`` the probe checks the Gray group count (``u_status.groups_gray``), which may change in
at most one bit per core edge. A step of several bits reads wrongly on the APB side only with real wire delays, so the ports
cannot show it. Edges where either value has unknown bits are skipped. Such a run fails unless at least one core reset met
the count with two or more bits set. The mended RTL gives 16 such resets in ``core_reset``, most of them in its phase of
short core resets, and one in ``snapshot_init``.

Reset checks on release 1.1
---------------------------

The two phases of ``core_reset``, the phase of ``apb_reset`` and the probe's Gray count check came with the mends of five
faults at resets and status crossings. Each fails on the RTL of release 1.1 (commit babca67) and passes on the mended RTL.
On the old RTL ``core_reset`` stops in its short core resets, after ten failures, so we ran the scan-capture phase with a copy
of the bench that does not stop.

.. list-table::
   :header-rows: 1

   * - Check
     - On the RTL of release 1.1
   * - ``core_reset``, short core resets
     - CORE_RESET reads 0 in all 16 reads around each of the eleven resets polled on STATUS (``group 13, core reset of 4
       core cycles 0.80 ns after an apb_pclk edge: STATUS.CORE_RESET never read 1 in 16 back-to-back reads``).
   * - ``core_reset``, scan capture
     - 64 of the 66 groups after a reset get the dropped group's bin costs added to R, all but those after the resets 5 and
       6 edges after the header (``group 91 result R expected 0 got 350``, and J).
   * - ``apb_reset``, ERROR
     - Cleared faults return after the APB resets of one, two and three edges, the clamp fault and at the first reset also
       those of the run's earlier groups (``group 8, scan-mode APB reset of 1 edges: ERROR read 1 after release expected 0
       got 7``).
   * - ``apb_reset``, cut accesses
     - ``apb_pready`` is high at the first reset edge in scan mode and at the third edge after the pin falls with
       ``scan_mode`` low (``read of CTRL cut by an APB reset of 1 edges in scan mode: apb_pready 1 at the first edge with
       apb_presetn low``).
   * - Gray count check
     - A core reset clears the count in one step, which fails ``make probe`` in ``core_reset`` and ``snapshot_init``
       (``PROBE FAIL core cycle 1671: Gray group count stepped from 0003 to 0000``).

Scan shift
----------

The bench holds ``scan_en`` and ``scan_in`` at 0 and raises ``scan_mode`` only for the resets above, so the chains are tested on
the gate-level netlist by ``make scan_sim`` (scripts/scan_shift_sim.py). It first traces each chain from ``scan_in[k]`` through SI
and QN to ``scan_out[k]``, and fails on a fork, a break, a flop on two chains or on none, chains more than one flop apart, or a
change of clock that does not pass exactly one lockup latch. Icarus then shifts a random pattern and a 0011 flush through all eight
chains at once, with ``scan_en`` and ``scan_mode`` high and both clocks from one tester clock, and each scan output must show the
input delayed by the chain's length and inverted by its parity (SDFH has only QN). Cells are the kit's models renamed to the LVT
and SLVT cells, without delays. By default only the cells that reach a chain through SI, SE, the clock or a clock gate's test
enable are simulated, with the functional inputs left unknown, which is stricter than the chip. A copy of the netlist with one SI
pin moved to another flop fails (``--damage``). The run is zero-delay, so shift hold is left to timing in the ``shift`` mode. The
traced order goes to ``build/scan_sim/chain_order.txt`` for the SoC (doc/integration.rst, Scan); its mark of each flop that holds
the complement comes from the traced parity, and the simulation confirms that parity only at each chain's end. On
the final netlist of signoff-1 (82,398 cells) all eight chains passed both patterns in 2,572 shift cycles (73 s), the last one
changing from ``core_clk`` to ``apb_pclk`` after flop 664 through the lockup latch (runs/signoff.rst). On the final netlist of
signoff-2 (83,639 placed cells, chains of 1,261 and 1,262 flops) all eight passed again, the last one changing clock after flop
718.

What is not checked
-------------------

An ERROR event and a W1C write of the same bit in one APB cycle cannot be lined up from the ports, so the bench leaves that case
out. Nor does it judge how soon a fault reaches ERROR. The interface gives the core cycle in which each descriptor beat is
checked and which faults ERROR holds after an APB reset, but no bound on the time from the check to ERROR. It judges only the
order and spacing of reports after an APB reset, and elsewhere reads ERROR four APB cycles after the fault's beat went in at the
earliest. Slot contents cannot be read over APB, so a slot write that is lost, repeated or misplaced shows only when a later
group loads that slot. ``scan_en`` is held at 0, so no run captures with the clock gates forced open, and the scan outputs are
not checked.

The bench does not look inside the design, so the one-bit steps of the Gray count are checked only by ``make probe`` (see
`Probe`_), which CI and ``make signoff`` run beside the sign-off command.

A core reset must also clear the working plane, but every group restores the working plane from the base plane before its first
batch is costed, so an entry that the reset leaves behind cannot reach the ports. The bench checks the clearing of the base plane
only (see `Broken copies`_). That the descriptor port takes no beat while the empty candidates of a cut group are added is not
checked either, because the port may stall for other reasons in those cycles.

Verilator simulates two states, so the unknown-value checks only act in a four-state simulator. The bench also builds and passes
under Icarus (``iverilog -g2012``).
