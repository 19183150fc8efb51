Balta-SAU design review
=======================

The plan was reviewed before design work began, by working concrete cases through it and recomputing
its budgets. Each finding below has its failing case, the fix now in the design, and the test or run
that covers it. Rows R1 to R10 are the findings of that review, and rows A1 and A2 are cases found
later by reading the plan against the fixes. Rows M1 to M8 were found by the protocol models, the
cycle model, the testbench and the four-state simulator once the RTL existed. Row P1 was found by
the power review after the RTL freeze. Rows E1 to E4 come from a review of the ``ERROR.bank`` change
of release 1.1, which worked the crossing, clears against new errors, each reset alone, two banks in
one cycle and the cost of the new flops through the specification, the interface and the change
alone. The change goes in as an ECO, so its fixes stand in the patches of ``eco/``.

Testbench figures come from the testbench at commit 0984569, where all eleven runs pass in Verilator
and in the four-state simulator; the twelfth run came later. The layout rows name the run records
under ``runs/``.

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
     - cycle model, 7.992 on full load, on L,L,S,S and on 16 loads then 16 stores. Testbench run
       ``workload``, ``elements_per_cycle`` 7.996.
   * - R2
     - Stride 3, base 0. With a lane-based ROB map the lanes of one row need four different pairing
       slots. Lanes 1 and 5 are paired 12 cycles after lanes 0 and 4, so each row stays 12 cycles longer
       in the ROB, and odd-stride loads alone gave 7.67 elements a cycle.
     - serious
     - For odd strides the ROB position follows the memory bank, ``(bank[2:0] + rot) mod 8``, which is
       conflict-free within a row. Even strides use a lane map anchored on the bank of lane 0, and
       staging and drain carry the lane-to-position map.
     - testbench run ``odd_stride``, ``odd_stride_elements_per_cycle`` 8.000. Cycle model, 7.993 on odd
       strides.
   * - R3
     - Unit stride, base 3. With one rotation per operation, row 1 arrives a cycle after row 0 with the
       same rotation, and its lanes in banks 0 to 2 miss their slot and wait 14 cycles.
     - minor
     - The rotation is chosen for each row from its arrival cycle. A row that straddles the two bank
       halves may wait one pairing slot.
     - testbench run ``latency``, ``first_request_cycles`` 9. Cycle model case ``straddle_rows``, 7.938
       elements a cycle.
   * - R4
     - The ROB read address was due in the pick cycle, across the block: window flop, pick, read-out,
       200 um of wire, port mux and macro setup came to 1,074 ps, -240 ps at SS after OCV.
     - serious
     - The pick is registered in its slice, the ROB is read one cycle later and the request leaves
       three cycles after the pick. Accept to first request stays within 9 cycles.
     - testbench run ``latency``, ``first_request_cycles`` 9. Slow-corner timing at placement (met,
       ``runs/index.rst``), on the extracted layout 4 in the flow (setup +26.3 ps at SS,
       ``runs/layout4.rst``) and at routed sign-off of layout 5 (setup +33.6 ps at SS, hold +5.3 ps at
       FF, run closure 2, ``runs/signoff_closure2.rst``).
   * - R5
     - Static IR drop on the ROB stack against the west edge. The 88 mW of macros gave 18.5 to
       20.5 mV with two bump columns per rail over the block, against 16.8 mV.
     - serious
     - The bump grid gives each rail three columns over the block, the ROB stack sits under a VSS and
       a VDD column, set in from the west edge, and the M8/M9 straps are near-solid. The estimate is
       then 15.9 to 17.4 mV.
     - the early static IR estimate on the floorplan (``runs/place_first.rst``), then the sign-off IR
       check: 8.46% with the first grid, 1.45% on VDD and 1.72% on VSS after the grid was rebuilt
       (``runs/ir_grid.rst``), 2.07% and 1.98% on the lighter macro grid of layouts 3 and 4
       (``runs/layout3.rst``). Layout 5 at sign-off: 2.05% on VDD and
       1.95% on VSS (run closure 2, ``runs/signoff_closure2.rst``).
   * - R6
     - The outline left the macros out of the utilization: 135 x 205 um holds the cells and macros at
       65.4%, not 62%.
     - minor
     - The core is (cell area + macro area) / 0.62 at 1.5:1, about 140 x 209 um on the estimate, fixed
       from the synthesized area at RTL freeze.
     - floorplan check in CI on the placed layout. The outline was fixed at RTL freeze at 62.0% from
       the frozen cell and macro area (``runs/rtl_freeze.rst``). After the power change the
       synthesized cells fill 61.2% of it, and the check holds the core to the frozen outline
       (``runs/ci_checks.rst``). Layout 5 is placed at 74.9% with taps and the flow's buffers
       (run closure 2, ``runs/signoff_closure2.rst``).
   * - R7
     - A stride-16 load fills bank 3's queue RAM and a BIST start overwrites it while the window
       refills from it. Returns in flight land on ROB ports that the march owns.
     - serious
     - A start stays pending until the unit is idle. The last cycle of the BIST flushes all front and
       bank-array state except the fail bits.
     - testbench run ``bist``: start during loads with ``rf_ld_ready`` low, no bank request during the
       BIST, correct load data, pass, and an operation accepted after done
   * - R8
     - An AHB write in the first cycle after ``hrst_n`` rises is dropped while the synchronised reset
       still holds the slave, and ``ahb_hreadyout`` answers OKAY.
     - serious
     - ``ahb_hreadyout`` is low while the synchronised hclk reset is asserted, and the address-phase
       register loads at every ``ahb_hready`` without a reset, so the transfer is stalled and then
       performed.
     - testbench run ``hreset``: write in the first cycle after release, then read back
   * - R9
     - In reset a unit is idle, so its clock gate is closed and a synchronous reset cannot reach its
       flops. ``rf_ld_valid`` keeps an unknown or random value and gate-level simulation sees a false
       beat.
     - serious
     - The synchronised reset is ORed into the enable of every clock gate whose group holds reset
       state.
     - four-state reset check (``scripts/xcheck.sh``) on the RTL, and all eleven testbench runs in the
       four-state simulator. On layout 5, the four-state reset check on the final netlist and the
       BIST pass and fault runs on the routed netlist (pass, run closure 2). Gate-level
       simulation from random and all-ones starts at sign-off passed on the first sign-off run
       (``runs/signoff_first.rst``), and on layout 5
       (24 of 24 items, run closure 2, ``runs/signoff_closure2.rst``).
   * - R10
     - A 3-cycle vclk reset during loads clears the expected-response schedule, and the response to
       the last read before the reset is flagged as unexpected.
     - minor
     - ``bank_rsp_valid`` is not checked for ``BANK_LATENCY + 2`` cycles after the synchronised vclk
       reset ends.
     - testbench run ``vreset``: ``ERROR`` reads 0 after a short reset during loads. Testbench run
       ``bank_error``: injected missing and unexpected responses set it.
   * - A1
     - Store data was staged when the store entered the operation queue, before the cycle that
       decides the row's rotation. A store row delayed by one pairing slot then missed its slot and
       waited 14 cycles in each bank.
     - serious
     - Store data waits in a two-beat buffer and is written to staging when the address generator
       emits the row, so the rotation is known. Staging holds two entries per ROB bank.
     - testbench runs ``workload``, ``irregular`` and ``backpressure``. Cycle model case
       ``late_store_data``.
   * - A2
     - An operation accepted in the cycle a BIST start was taken was lost, and the idle test left out
       the address generator's pipeline.
     - serious
     - A pending start lowers ``rf_op_ready`` at once, store data for accepted stores is still taken,
       and the BIST waits until all stages are empty.
     - testbench run ``bist``, with an operation offered in the cycle the start becomes pending
   * - M1
     - Message model. A store to banks 1 and 0 is followed by a one-element load of bank 0. The load
       drains while the store's bank-1 element still waits, and the load's last beat leaves before the
       store's ``rf_st_done``.
     - serious
     - The output register takes the last row of a load only when the load heads the
       operation-order FIFO, and a ``rf_st_done`` pulse waits while a last load beat sits in the
       output stage.
     - message model, no error and liveness proved. Cycle model case ``store_done_before_load``.
       Testbench runs ``irregular`` and ``backpressure``.
   * - M2
     - Cycle model. The pick, return, staging and drain pipeline as first specified reached 4.705
       elements a cycle on full load and 4.669 on odd strides, at every window depth.
     - blocking
     - A staging entry counts as busy only if it still holds data after the cycle. The next
       operation's set-up overlaps the current emission. Returns and drain data of the current cycle
       complete the head row, which goes straight to the output register.
     - cycle model, 7.992 on full load and 7.993 on odd strides at depths 8 to 32. Testbench runs
       ``workload`` and ``odd_stride``.
   * - M3
     - Cycle model, odd-stride operations back to back. The first row of an operation got the same
       rotation as the last row of the previous one while sharing banks with it, and one element in
       each common bank waited 16 cycles. The odd-stride stream fell to 6.45 to 7.2 elements a cycle.
     - serious
     - The address generator keeps the rotation and banks of the last odd-stride row. A new row
       follows that rotation, and takes the next period when it shares a bank.
     - cycle model case ``operation_boundary``, 5.007 before and 7.969 after. Testbench run
       ``odd_stride``, 8.000.
   * - M4
     - Testbench run ``latency``. Single even-stride operations took up to 22 cycles from accept to
       first request, because lane 0 reached its pairing slot only when its bank had ``b[2:0]`` = 0.
     - serious
     - The even-stride map is anchored on the bank of lane 0, so lane 0 is paired in its first
       eligible cycle.
     - testbench run ``latency``, ``first_request_cycles`` 9. Cycle model case
       ``even_stride_first_request``, 15 before and 9 after.
   * - M5
     - Testbench runs ``bist`` and ``hreset``. The flush at the end of a BIST cleared ``rf_ld_mask``
       and ``rf_ld_last`` while ``rf_ld_valid`` was low, against the rule that these outputs hold.
     - minor
     - The flush clears only ``rf_ld_valid``. Only the vclk reset sets ``rf_ld_mask`` and
       ``rf_ld_last`` to 0.
     - testbench runs ``bist`` and ``hreset``
   * - M6
     - Four-state simulator. The crossbar select index ``k - j`` stayed signed after a size cast and
       read out of range for ``k < j``, so store and return data became unknown.
     - serious
     - The select index is reduced modulo 8 in integers in the store-data and return crossbars.
     - all eleven testbench runs in the four-state simulator
   * - M7
     - Four-state reset check on a synthesized netlist. The address-phase register of the AHB slave
       has no reset, and where ``ahb_hready`` follows this slave alone it is not loaded during reset,
       so its power-up value was unknown after reset and could be performed as a transfer.
     - serious
     - After one held cycle in reset the transfer-valid bit of the address-phase register is cleared.
       A load at ``ahb_hready`` still wins, so R8 stays fixed.
     - testbench run ``hreset`` in the four-state simulator, and the four-state reset check on the
       final netlist of layout 5 (pass, run closure 2, ``runs/signoff_closure2.rst``).
   * - M8
     - Four-state reset check on a synthesized netlist. ``bank_req_write`` had no reset and stayed
       unknown after reset until the first request of its bank.
     - minor
     - ``bank_req_write`` is reset to 0 and loaded only with a request. ``bank_req_addr`` and
       ``bank_req_wdata`` keep no reset, as the interface allows.
     - four-state reset check (``scripts/xcheck.sh``) on the RTL and the netlist
   * - P1
     - Power run on layout 2. Quarter-load standard-cell power was 39.9% of full load against the
       40% limit. A window collapse clocked every slot above the pick, empty ones included; the
       drain's row records, assembly slots and output data were clocked whenever the drain was
       busy; the store-data and staging crossbars toggled with no store to move.
     - serious
     - Window slot gates open only for a slot that receives an entry; the drain has its own gates
       for those groups behind its unit gate; the store-data select and the staging crossbar's
       read are held at zero without a store (``runs/power_review.rst``).
     - ``make power`` ratios and ``make power_breakdown`` on the run of e41c87d, from testbench
       runs ``quarter``, ``workload`` and ``idle``, and all twelve runs. On layout 5 the quarter ratio
       is 37.7% and idle 10.5% at TT, and ``make equiv`` passes (run closure 2,
       ``runs/signoff_closure2.rst``).
   * - E1
     - ``ERROR.bank`` change, as first planned. A vclk reset cleared the bits and the bank at the same
       edge. With bits 01 and bank 5, an hclk edge near that vclk edge could take bit 0 still set and
       bank bit 0 already cleared, and a read returned 0x401, a bank that never failed. Unequal path
       delays inside the 909 ps bound give the same read without any metastability.
     - serious
     - The reset clears ``error_sticky`` and ``error_new`` at once and ``error_bank`` only at a reset
       edge where the bits are already 0, so the bank outlasts the bits by a cycle. The read gate
       makes the bank read 0 whenever both bits do.
     - testbench run ``vreset`` of the ECO (records ended by a reset and errors timed at four offsets
       around it, ``ERROR`` reads 0 after it). The tear itself needs real delays and is argued here,
       not simulated.
   * - E2
     - Same change. The bank led the bits by one vclk cycle at the flops, but the crossing bound of
       909 ps ignores clock latency, so a 880 ps bank path and a 30 ps bit path with 50 ps of vclk skew
       reached the synchroniser 9 ps apart. A read could show the new bit with the previous record's
       bank (0x501 where 0x301 was due).
     - serious
     - The ``ERROR`` synchroniser inputs get their own bound of 400 ps (the ECO's crossing
       constraints), which leaves 449 ps of the cycle after 60 ps of skew.
     - sign-off ``slack``, ``constrained`` and ``crossings`` on the ECO layout, with the patched
       constraints
   * - E3
     - Same change. The planned interface text said that a new error shows after two vclk and two hclk
       cycles. An error inside an open record still shows after one vclk and two hclk cycles, and the
       register-map note on the synchronisers still gave one figure for all three registers.
     - minor
     - The interface gives both latencies, the first error of a record and a later one, and the
       register-map note takes ``ERROR`` apart from ``STATUS`` and ``BIST_FAIL``.
     - testbench run ``bank_error`` of the ECO, whose reference follows the vclk side edge by edge
   * - E4
     - Same change. "After ``ERROR`` last read 0" read two ways. A clear of the only set bit that met
       a new error of bank 3 in one cycle gave bank 5 under the vclk reading and bank 3 under the
       other, and a new record one cycle after a clear could follow without any AHB read returning 0.
     - minor
     - The interface states the vclk reading, with a table of the cases where an error meets a
       clear, and says that a record can follow a clear without a read of 0.
     - testbench run ``bank_error`` of the ECO, with clears timed from two cycles before to two after
       an error's arrival, in three kinds

Two budgets were noted without a fault. An RVT clock tree comes to about 410 ps of insertion
against the 380 ps limit and an LVT tree to about 335 ps, so the tree is built from LVT cells. The
selector loop came to about 610 ps at RVT and the crossbars to 600 to 670 ps, within the 909 ps period.

The remaining testbench runs (``quarter`` and ``idle``) pass and provide the activity for the power
targets, which are measured on the final netlist.
