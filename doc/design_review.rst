Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each
finding below is a failing case that they worked through. The plan now carries the fix, and the last column names the test or run
that covers the case. DR-10 to DR-13 come from a second reading of the plan, done after the design was signed off. DR-10 was a
fault of the design as well and is fixed in the RTL. The other three were faults of the plan that the RTL had already avoided,
and each now has a test that was seen to fail on a copy of the RTL with the fault put back (doc/verification.rst, Broken copies).
The fix of DR-10 changes how the residual ports are framed, so it was read in the same way by a reviewer who had no part in it,
with directed simulations of clamped groups against the winner read-out, early headers in a full descriptor buffer and a core
reset among discarded beats. No fault was found in the RTL. Two sentences of the specification were out of date and are fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-to-back 16x16 groups with every port valid: with ``residN_ready = !fullN | all_full`` the next group's first beat is
       taken at cycle 64 and written to bank word 0 at 65, while the winner's words are read at 78 to 84, so a winner among
       candidates 0 to 3 is overwritten before it leaves. In reset, full = 0 also gave ready = 1.
     - high
     - ``residN_ready = intake_open & (!fullN | all_full)``, with ``intake_open`` a flop set once the header is taken and the banks
       are free after the last winner read, and cleared by the group's last beat and by reset.
     - bench runs ``test=workload`` (every winner beat compared with the model) and ``test=core_reset`` (every ready output
       checked low in reset)
   * - DR-2
     - Snapshot initialization by a toggle request: an APB reset after an odd number of requests turns the request from 1 to 0,
       which the core reads as a new request. A core reset after a finished request replays it or leaves busy set.
     - high
     - Four-phase level handshake, staging flops without reset and held until the acknowledge, INIT_CMD refused with PSLVERR
       while busy or while the core is in reset.
     - bench run ``test=snapshot_init`` (an APB reset and a core reset during an initialization, each followed by a group that
       loads that slot)
   * - DR-3
     - Framing by position alone: a core reset in mid-group misframes every later group. A 32x32 header with count 5 wraps the
       bank address, and a store range past slot 63 wraps the slot address.
     - high
     - Type bit on every descriptor beat, the parser drops beats until a header, counts clamped and slot ranges refused and
       flagged in ERROR and the result beat, neighbours restart at a group boundary after a core reset.
     - bench runs ``test=malformed`` and ``test=core_reset`` (restart at a group boundary with a transfer in the first cycle
       after release)
   * - DR-4
     - Ordinary HEVC headers repeat contexts, so with a store cycle per candidate a group takes about 105 cycles.
     - high
     - A 448-bit store register takes the end state on the restore edge, so a candidate costs only its batches.
     - bench run ``test=workload`` (header mix with a shared-context pair) and ``test=contexts`` (twelve bins on one context,
       cycles printed)
   * - DR-5
     - ``group_cycles`` counted from the header reads about 120, and a 32x32 winner alone takes 32 beats.
     - medium
     - Counted from the first accepted residual beat over 16x16 groups, period printed as ``group_period_cycles``, 32x32 latency
       reported with no target.
     - bench run ``test=workload`` prints both figures, held by the sign-off goals; ``test=size32`` prints the 32x32 latency
   * - DR-6
     - An asynchronous core reset just before the edge that ends a candidate store clears the macro's control flops inside its
       setup window and writes an undefined word, possibly into a firmware slot.
     - medium
     - Synchronous internal resets in both domains, slots keep their contents through a core reset.
     - bench run ``test=core_reset`` (reset during candidate stores, then a group that loads a firmware slot)
   * - DR-7
     - The north band between the keep-out and the snapshot macros cannot hold a 12% fence and the cost and decision cells.
     - high
     - Fence sized from its content (13.1% of the core at 45% density once global routing showed that 55% could not be
       routed), cost and decision placed east of the keep-out.
     - runs place-2 to place-5 (runs/placement.rst): fence area and share of the core, density by region; grt-1
       (runs/route.rst): congestion of the denser fence; grt-4 and route-2 (runs/route.rst): the fence, legalized with the
       fence lifted, routes with no overflow and no violation left; signoff-2 (runs/signoff.rst): fence 13.16% of the core
       with all 19,380 of its cells inside, routed clean
   * - DR-8
     - The lanes' column beside the bank column is 63% dense (82% with a 10 um halo) while the rest of the core averages 23%.
     - medium
     - No 1,024-bit read capture, lanes spill into the south band, halos set from pin access.
     - runs place-1, place-2 and place-5 (runs/placement.rst): density by region, short global routes and their overflow,
       layout pictures runs/place2.png and runs/place5.png
   * - DR-9
     - The size table left out the 512-bit read-out stages and the hold buffers on 1,584 macro inputs.
     - medium
     - Estimate raised to about 50,000 cells and 7,200 um².
     - run synth-1 (runs/synthesis.rst): cell count by unit; runs cts-3 and cts-4 (runs/cts.rst): hold buffers after the
       tree, most of them on scan hops between gated branches rather than on the macro inputs; cts-8: 5,767 hold buffers,
       82,392 placed cells in signoff-1 (runs/signoff.rst); cts-9: 8,092 hold buffers with the crossings held at the common
       edge for shift, 83,639 placed cells in signoff-2
   * - DR-10
     - A 32x32 header with count 5 is clamped to 4 and the ports closed after 64 beats, but the sender still supplies five
       candidates. The fifth candidate's 16 beats on each port were taken as the next group's candidate 0, so every later group
       was scored on shifted residual, without an error, until a core reset. A header beat in a candidate position did the
       same to its own group's residual, since it was taken as an empty candidate and opened no group.
     - high
     - The residual ports take the beats of the unclamped count and discard those past the fourth candidate. A header in a
       candidate position ends its group with empty candidates and then opens its own group. A refused slot range was never
       dropped, so it needed no change.
     - bench runs ``test=malformed`` and ``test=registers`` (clamps of 5, 8, 10 and 16 with all their residual sent, each
       followed by ordinary groups of both sizes; header beats in candidate positions opening their own groups)
   * - DR-11
     - With ``winres_ready`` low from the last bank read and the next group's residual waiting, the banks could be written while
       the last word's second pair still sat on the macro outputs, which are not defined during a write. A bench model that
       holds its output would not show it.
     - high
     - Already in the RTL: the banks go free only when the second pair of the last word is in the read-out's select register,
       which is inside the 87-cycle period. The bench's SRAM model now drives the written word onto its output in a write
       cycle.
     - bench runs ``test=backpressure`` (fourteen winner stalls from every winner beat of a 16x16 group and from beats 0 and
       27 to 31 of a 32x32 group, with the next group waiting at all four ports)
   * - DR-12
     - The context entries are clocked only on a write hit or a restore, so a synchronous core reset would leave a context
       that had adapted in mid-candidate, and the next group without a load slot would start from it.
     - high
     - Already in the RTL: the synchronized core reset is in the clock-gate enable of every working entry and of the base
       plane, and each group restores the working plane from the base plane before its first batch.
     - bench run ``test=core_reset`` (reset while a candidate's bins are costed in a group that started from a firmware
       plane, then a group with no LOAD_EN that must start from the all-zero state)
   * - DR-13
     - A winning candidate with no bins had no batch, so its slot kept an end state from an earlier group, and the next group
       without a load slot started from it.
     - medium
     - Already in the RTL, and now in the specification: a candidate with no bins is one empty batch of one cycle with header
       rate 0, and it stores the group's starting state like any other end state.
     - bench run ``test=contexts`` (empty winners as candidate 0, 3 and the last, each followed by a group without LOAD_EN)
