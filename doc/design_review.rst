Balta-SAU design review
=======================

The plan was reviewed before design work began, by working concrete cases through it and recomputing
its budgets. Each finding below has its failing case, the fix now in the design, and the test or run
that covers it. Rows R1 to R10 are the findings of that review, and rows A1 and A2 are cases found
later by reading the plan against the fixes.

None of the covering tests has run yet, so all entries in the last column are planned.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 256-element unit-stride loads and stores alternating back to back. The load's returns hold all
       eight ROB write ports for 32 cycles, the store's data can only be staged after them, and one
       in-order ring would need 81 of its 64 rows. Models of the plan gave 6.4 to 7.1 elements a
       cycle.
     - blocking
     - The ROB is split into a 48-row load ring and a 16-row store ring. Store rows are freed as soon
       as they are read, load rows are taken one beat at a time, and an operation-order FIFO keeps
       ``rf_st_done`` in order. Returns for the two oldest load rows bypass the ROB into two row
       assembly registers.
     - cycle model, also on the streams L,L,S,S and 16 loads then 16 stores (planned). Testbench run
       ``workload``, ``elements_per_cycle`` (planned).
   * - R2
     - Stride 3, base 0. With a lane-based ROB map the lanes of one row need four different pairing
       slots. Lanes 1 and 5 are paired 12 cycles after lanes 0 and 4, so each row stays 12 cycles longer
       in the ROB, and odd-stride loads alone gave 7.67 elements a cycle.
     - serious
     - For odd strides the ROB position follows the memory bank, ``(bank[2:0] + rot) mod 8``, which is
       conflict-free within a row. Even strides keep the lane map, and staging and drain carry the
       lane-to-position map.
     - testbench run ``odd_stride``, ``odd_stride_elements_per_cycle``, with a stride-3 operation on an
       idle unit whose first row reaches the banks in two consecutive cycles (planned)
   * - R3
     - Unit stride, base 3. With one rotation per operation, row 1 arrives a cycle after row 0 with the
       same rotation, and its lanes in banks 0 to 2 miss their slot and wait 14 cycles.
     - minor
     - The rotation is chosen for each row from its arrival cycle. A row that straddles the two bank
       halves may wait one pairing slot.
     - testbench run ``latency``, bases 0 to 15 at both arrival phases, the requests of each row in two
       consecutive cycles (planned)
   * - R4
     - The ROB read address was due in the pick cycle, across the block: window flop, pick, read-out,
       200 um of wire, port mux and macro setup came to 1,074 ps, -240 ps at SS after OCV.
     - serious
     - The pick is registered in its slice, the ROB is read one cycle later and the request leaves
       three cycles after the pick. Accept to first request stays within 9 cycles.
     - slow-corner timing at placement, slice-to-ROB and ROB-to-bank paths (planned). Testbench run
       ``latency``, ``first_request_cycles`` (planned).
   * - R5
     - Static IR drop on the ROB stack against the west edge. The 88 mW of macros gave 18.5 to
       20.5 mV with two bump columns per rail over the block, against 16.8 mV.
     - serious
     - The bump grid gives each rail three columns over the block, the ROB stack sits under a VSS and
       a VDD column, set in from the west edge, and the M8/M9 straps are near-solid. The estimate is
       then 15.9 to 17.4 mV.
     - static IR estimate on the floorplan, then the sign-off IR check on each routed layout
       (planned)
   * - R6
     - The outline left the macros out of the utilization: 135 x 205 um holds the cells and macros at
       65.4%, not 62%.
     - minor
     - The core is (cell area + macro area) / 0.62 at 1.5:1, about 140 x 209 um on the estimate, fixed
       from the synthesized area at RTL freeze.
     - floorplan check in CI against the sign-off utilization (planned)
   * - R7
     - A stride-16 load fills bank 3's queue RAM and a BIST start overwrites it while the window
       refills from it. Returns in flight land on ROB ports that the march owns.
     - serious
     - A start stays pending until the unit is idle. The queue and ROB pointers and the window valid
       bits are reset after the BIST.
     - testbench run ``bist``: start during a load with ``rf_ld_ready`` low for 20 cycles, no bank
       request during the BIST, correct load data, pass, and an operation accepted in the first cycle
       after done (planned)
   * - R8
     - An AHB write in the first cycle after ``hrst_n`` rises is dropped while the synchronised reset
       still holds the slave, and ``ahb_hreadyout`` answers OKAY.
     - serious
     - ``ahb_hreadyout`` is low while the synchronised hclk reset is asserted, and the address-phase
       register loads at every ``ahb_hready`` without a reset, so the transfer is stalled and then
       performed.
     - testbench run ``hreset``: write in the first cycle after release, then read back (planned)
   * - R9
     - In reset a unit is idle, so its clock gate is closed and a synchronous reset cannot reach its
       flops. ``rf_ld_valid`` keeps an unknown or random value and gate-level simulation sees a false
       beat.
     - serious
     - The synchronised reset is ORed into every clock gate's enable.
     - four-state reset simulation, no control output unknown after reset, and gate-level simulation
       from random and all-ones starts at sign-off (planned)
   * - R10
     - A 3-cycle vclk reset during loads clears the expected-response schedule, and the response to
       the last read before the reset is flagged as unexpected.
     - minor
     - ``bank_rsp_valid`` is not checked for ``BANK_LATENCY + 2`` cycles after the synchronised vclk
       reset ends.
     - testbench run ``vreset``: ``ERROR`` reads 0 after a short reset during loads. Testbench run
       ``bank_error``: an injected missing response sets it (planned).
   * - A1
     - Store data was staged when the store entered the operation queue, before the cycle that
       decides the row's rotation. A store row delayed by one pairing slot then missed its slot and
       waited 14 cycles in each bank.
     - serious
     - Store data waits in a two-beat buffer and is written to the store ring when the address
       generator emits the row, so the rotation is known. A stall then costs nothing extra.
     - testbench runs ``workload`` and ``irregular`` (planned)
   * - A2
     - An operation accepted in the cycle a BIST start was taken was lost, and the idle test left out
       the address generator's pipeline.
     - serious
     - A pending start lowers ``rf_op_ready`` at once, store data for accepted stores is still taken,
       and the BIST waits until all stages are empty.
     - testbench run ``bist``, with an operation offered in the cycle the start becomes pending
       (planned)

Two budgets were noted without a fault. An RVT clock tree comes to about 410 ps of insertion
against the 380 ps limit and an LVT tree to about 335 ps, so the tree is built from LVT cells. The
selector loop came to about 610 ps at RVT and the crossbars to 600 to 670 ps, within the 909 ps period.

The remaining testbench runs (``quarter``, ``idle`` and ``backpressure``) cover the power targets and
``rf_ld_ready`` stalls rather than a finding.
