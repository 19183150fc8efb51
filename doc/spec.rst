Balta-SAU specification
=======================

Balta-SAU is the strided access unit of one vector core. It sits between the vector register file
(VRF) on the west edge and the core's sixteen memory banks on the east edge. It takes decoded vector
memory operations, turns each into up to 256 FP64 element requests, schedules the requests onto the
banks so that no bank and no reorder-buffer bank is used twice in a cycle, and returns load data to
the VRF in element order. Control, status and memory BIST sit behind an AHB-Lite slave on hclk.

The design is one flat level, ``balta_sau``, on the ASAP7 PDK. The datapath runs on vclk at 1.1 GHz.
It contains about 80,000 placed instances and 24 SRAM macros: sixteen request queues
(``fakeregfile_32x46``) and the eight banks of the reorder buffer (``fakeregfile_64x64``).

The ports, their protocols, the registers and the outcome of each case where requests meet are
given in the Balta-SAU interface document. This document covers the operation, the pipeline, the
budgets and the physical plan.

Operation
---------

An operation is a load or a store of ``n = length_m1 + 1`` elements (1 to 256). Addresses are
39-bit word addresses in 8-byte units. Element ``i`` has the address

.. code-block:: text

   A(i) = base + i * stride   (mod 2^39, stride sign-extended from 32 bits)

Bits ``A(i)[3:0]`` select the bank and ``A(i)[38:4]`` is the 35-bit row address sent to it. Every
encoding of base, stride and length is legal, stride 0 included.

Data moves in beats of eight elements. Beat ``k`` holds elements ``8k`` to ``8k+7``, with element
``8k+l`` in lane ``l``. A store brings ``ceil(n/8)`` beats of store data and a load returns
``ceil(n/8)`` beats. Only the last beat can be partial.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Contents
   * - Front end
     - ``sau_front``
     - operation queue, address generator (AG), store data buffer and staging, ROB with its port
       arbitration, drain and row assembly, load output register, operation-order FIFO
   * - Bank array
     - ``sau_bank_array``
     - sixteen bank slices, schedule counter, store-data and return crossbars, tag pipelines, bank
       request and response registers, response check
   * - Register file
     - ``sau_ahb_regs``
     - AHB-Lite slave and registers (hclk)
   * - BIST controller
     - ``sau_bist``
     - march test of all 24 macros (vclk)
   * - Wrappers
     - ``sau_queue_ram``, ``sau_rob_ram``, ``sau_clock_gate``, ``sau_clock_mux``, ``sau_sync``
     - SRAM macros, clock gates, test clock mux, synchronisers

In the text below, cycle ``c`` is the vclk cycle that ends at edge ``c``. A register loaded "at the
end of ``c``" shows its new value in cycle ``c+1``.

Schedule and pairing
~~~~~~~~~~~~~~~~~~~~

A free-running 4-bit counter ``sched`` (reset 0) drives the schedule. In a cycle where the counter
reads ``sched``:

* bank ``b`` may pick only if ``b[3] == sched[0]``,
* it is paired with ROB bank ``(b[2:0] + sched[3:1]) mod 8``.

The eight eligible banks therefore meet eight different ROB banks in each cycle, and each bank
picks at most every other cycle. This matches the bank rate of one request in two cycles, so no busy
flag has to cross between slices. The crossbar selects follow from the counter alone.

A pick of bank ``b`` in cycle ``t``, paired with ROB bank ``k``, moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - ``t``
     - the selector picks, and the pick is registered inside the slice
   * - ``t+1``
     - for a store, read enable and row at ROB bank ``k`` (store data). This read always wins.
   * - ``t+2``
     - ROB read data, or data forwarded from a staging register, crosses the store-data crossbar
       (ROB bank ``k`` to bank ``b``) into the bank request register near the east edge
   * - ``t+3``
     - request on ``bank_req_*``
   * - ``t+11``
     - for a read, the response is on ``bank_rsp_*`` and is captured in the response register
   * - ``t+12``
     - the return crossbar gives bank ``b``'s response to ROB position ``k``, with the ROB row carried
       from the pick in a tag pipeline. It is written into a row assembly register or through ROB
       write port ``k``. This write always wins.

The return crossbar takes its select from the value of ``sched`` in cycle ``t``: bank half
``sched[0]`` and ``b[2:0] = k - sched[3:1] (mod 8)``.

Address generator
~~~~~~~~~~~~~~~~~

Accepted operations wait in a two-entry operation queue. The AG takes the head and spends one set-up
cycle on the lane offsets ``l * stride`` (``l`` = 0 to 7) and the beat step ``8 * stride``. After
that it emits one beat, or part of one, per cycle.

*Emission.* In emission cycle ``e`` the AG computes the banks of lanes ``s`` to 7 of beat ``k``,
where ``s`` is the first lane not yet emitted. The emission stops before the first lane whose bank
repeats a bank already used in this emission, and after the last element of the operation, so each
queue gets at most one write per cycle. With ``g = gcd(stride mod 16, 16)``, an emission carries ``16/g`` lanes at
most. Unit and odd strides, and strides of 2 mod 4, never stop. A stride of 0 mod 16 emits one lane
per cycle.

*Stalls.* The AG emits nothing in a cycle where any target bank lacks queue credit, where a load beat
needs a new load-ring row and the ring is full, or where a store beat's data is not yet in the store
data buffer, the store ring is full, or the staging registers cannot take the beat (Store data,
below).

*Rows.* A load beat takes the next load-ring row (0 to 47, in order) at its first emission. A store
beat takes the next store-ring row (48 to 63, in order) at its first emission. Each operation
starts on a fresh row, so beat ``k`` of an operation is its ``k``-th row and the VRF side needs no
lane shift.

*Rotation.* At the first emission of a row the AG fixes its rotation ``rot``. Let ``a = e + 2`` be
the arrival cycle, the first cycle in which the row's entries can be picked when they go straight
into the windows, and take its bits from the value of ``sched`` in that cycle. Then
``rot = a[3:1]``, plus 1 if ``a`` is odd and the row has a lane in bank half 0 (banks 0 to 7). The
ROB position of lane ``l`` is

* odd stride: ``(bank(l)[2:0] + rot) mod 8``,
* even stride, 0 included: ``(l + rot) mod 8``.

For an odd stride the eight lanes of a row hit eight different ``bank[2:0]``, so the positions are
distinct and each lane is paired in cycle ``2*rot + bank[3]`` (mod 16). A row that reaches the
windows in its arrival cycle is therefore picked in cycles ``a`` and ``a+1``, or in ``a+1`` and
``a+2`` for an odd arrival with a lane in half 0. This is the parity wait. For even strides the lane map
keeps positions distinct, and the row's lanes spread over more pairing slots.

The row's lane-to-position map (8 x 3 bits), its lane mask and its last flag are recorded for the
drain (loads) or the staging (stores).

*Steering.* In cycle ``e+1`` each bank ``q`` takes the lane whose bank is ``q`` and writes one entry
into its slice at the end of the cycle. The entry format is given under Main sizes.

Bank slices
~~~~~~~~~~~

Each of the sixteen slices holds a request queue RAM (``fakeregfile_32x46``, 32 entries) and a
lookahead window of ``WINDOW_DEPTH`` entries in flip-flops, kept in age order as a collapsing queue.

* An incoming entry goes straight into the window when the RAM part is empty, no RAM read is in
  flight and the window has room. Otherwise it is written into the RAM.
* RAM entries move into the window through a registered read (one cycle) while the window has room.
* The AG holds ``32 + WINDOW_DEPTH`` credits per bank and counts entries in flight. A slice returns
  one credit for each entry that leaves its window.

The selector is a one-cycle loop from window state, through the pick, to the window update. An
entry is eligible if it belongs to the oldest operation in the window, or if it is a load and no
older window entry is a store. The ``op_start`` bit marks the first entry of each operation in a
bank, which is how the window tells operations apart. A candidate is an eligible entry whose ROB
position equals the paired ROB bank, in a cycle where the bank has its turn. The oldest candidate is
picked, removed and registered with its write bit, row address, ROB position and ROB row. The window
collapses and appends in the same cycle.

This rule gives the per-bank order that the Balta-SAU interface document states under Ordering
and results.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer (ROB) has 8 banks of ``fakeregfile_64x64`` behind ``sau_rob_ram``, 512 slots of
64 bits. A slot is addressed by ROB bank (position) and row. Rows 0 to 47 form the load ring and rows
48 to 63 the store ring. Each ROB bank has one write port and one read port, both on vclk.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port of bank ``k``
     - First priority
     - Second priority
   * - Write
     - load return at ``t+12`` that is not bypassed
     - store data from a staging register
   * - Read
     - store-data read at ``t+1``
     - drain read

A read and a write of the same row of one ROB bank never fall in the same cycle, because the macro
returns unknown data for that case. A drain read of a position only follows its return write, and a
store-data read that finds its data still in a staging register is forwarded (below).

Store data
~~~~~~~~~~

Store beats enter a two-beat buffer of flip-flops. When the AG emits the first part of a store beat,
the row and its rotation are known, so the whole beat moves at that edge into eight staging
registers, one per ROB bank, with lane ``l`` going to the register of position ``map[l]``. Each
staging register writes its ROB bank in the next cycle its write port is free.

The AG emits a new store row only when every staging register is empty or writes its ROB bank in
that cycle. A store-data read at ``t+1`` of a row still held in the staging register of that ROB bank
takes the data from the staging register and does not read the macro.

Store-ring rows are freed in order once all their elements have been read. A store is complete when
its last row is freed. Its ``rf_st_done`` pulse then waits for its turn in the operation-order FIFO.

Load return and drain
~~~~~~~~~~~~~~~~~~~~~

The drain works on the load-ring head row ``H``. Two row assembly registers hold rows ``H`` and
``H+1`` (slot chosen by row parity), each with eight 64-bit positions and their valid bits.

* A return for row ``H`` or ``H+1`` is written into its assembly register and uses no ROB port.
* Any other return is written into the ROB, and the row's in-ROB bit for that position is set at the
  same edge.
* When ``H`` drains, its slot passes to row ``H+2``. Positions of that row already in the ROB are
  fetched by drain reads in cycles where the read port has no store-data read.
* When the head row's assembly register holds every present position and the output register is
  free or being emptied, the output register takes lane ``l`` from position ``map[l]``, with the
  mask and last flag from the row record. The load-ring row is then freed.

Operation-order FIFO and idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The operation-order FIFO is 64 entries deep, one for each accepted operation, so that it does not
limit before the rings do. It releases ``rf_st_done`` of a store only after the last beat of every
older load has been transferred.

The unit is idle when the operation queue, the AG pipeline, the queues and windows, the pick, request
and return pipelines, both ROB rings, the staging registers, the store data buffer, the output
register and the operation-order FIFO are all empty. BIST waits for idle (Test, below).

Latency
-------

The bounds below are measured by the testbench's latency run on an idle unit, with store data beat 0
offered from the cycle after the operation is accepted.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - From, to
     - Bound
   * - ``first_request_cycles``
     - accept edge of ``rf_op`` to the edge at which the first bank request is sampled
     - at most 9
   * - ``return_to_data_cycles``
     - edge at which the bank response of a single-element load is sampled to the edge at which its
       ``rf_ld`` beat is transferred (``rf_ld_ready`` high)
     - at most 6

Accept to first request, counting edges from the accept edge:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - 0
     - operation written into the operation queue (store data beat 0 follows at edge 1)
   * - 1
     - set-up: lane offsets and beat step
   * - 2
     - emission: element addresses, banks, stop rule, row and rotation. A store beat moves into the
       staging registers.
   * - 3
     - steering: entries written into the windows
   * - 4
     - pick in the arrival cycle ``a``, into the pick register
   * - 5
     - ROB store-data read
   * - 6
     - store-data crossbar into the bank request register
   * - 7
     - request sampled at the bank port

That gives 7 edges, and 8 when the parity wait delays the first lane. Loads pass through the
store-data read step as well, so both kinds leave alike.

Return to data uses the bypass. The response is sampled at edge R0, written into the assembly register
at R1 and into the output register at R2, and the beat is transferred at R3. The design figure is 3
against the bound of 6. A return that misses the assembly registers takes the ROB write and a drain
read, which only happens when older rows are still waiting.

Throughput
----------

The testbench measures bank requests over the cycles from the first request to the last, over at
least 64 operations, on two streams.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Stream
     - Bound
   * - ``elements_per_cycle``
     - 256-element unit-stride loads and stores alternating back to back, ``rf_ld_ready`` high,
       store data always offered
     - at least 7.9
   * - ``odd_stride_elements_per_cycle``
     - back-to-back odd-stride loads and stores, strides 3, 5, 7, 9, 15, -1 and -3
     - at least 7.9

Why the pairing gives eight elements a cycle:

* An odd stride is invertible mod 16, so sixteen consecutive elements cover all sixteen banks once
  and eight consecutive elements cover eight different ``bank[2:0]``. The AG emits a full row per
  cycle and each bank receives one element every two cycles, which is its pick rate.
* With the per-row rotation, a row emitted in cycle ``e`` is paired in cycles ``e+2`` to ``e+4``, so
  in a steady stream each entry finds its pairing slot on arrival and the windows stay short.
* In each cycle the eight eligible banks meet eight different ROB banks, so eight picks can issue.

Why the ring split and the bypass free the ROB ports: at eight elements a cycle each element needs
one write and one read of its ROB bank, so each port would be busy in every cycle. Returns for rows
``H`` and ``H+1`` go into the assembly registers and need neither port, which leaves the write ports
to staging and the read ports to store-data reads. Store rows live in a separate ring and are freed
as soon as they are read, so store data never waits behind undrained load rows.

.. note::

   Open. The cycle model of the pick, return, staging and drain pipeline has not been run at full
   size yet. Its figures go into this table.

.. list-table:: Cycle model results
   :header-rows: 1
   :widths: 60 40

   * - Stream
     - Elements per cycle
   * - Full load, loads and stores alternating
     - to be measured by the cycle model
   * - Odd strides
     - to be measured by the cycle model
   * - Loads, loads, stores, stores
     - to be measured by the cycle model
   * - 16 loads, then 16 stores
     - to be measured by the cycle model

Main sizes
----------

*ROB rings.* The macro fixes 64 rows. A bypassed load row is held from its first emission ``e`` to
the output register, about ``e + 2`` (windows) ``+ 2`` (parity and the second half) ``+ 12`` (pick to
return) ``+ 1`` (output register), so about 18 rows are in use at one row per cycle. A store row is
held from ``e`` to its store-data read at about ``e + 5``, so about 6 rows. We give the loads 48 rows,
which covers the round trip more than twice and absorbs window waits and short ``rf_ld_ready`` stalls,
and the stores 16 rows, which covers ten cycles of waiting behind older operations in a bank.

*Queue.* The macro holds 32 entries. A 256-element unit-stride operation puts 16 entries into each
bank, so the queue and a window of 16 hold three such operations per bank. A stride of 0 mod 16 puts
every element into one bank, and the AG then stalls on credit at half an element per cycle, which is
that bank's rate.

*Window.* ``WINDOW_DEPTH`` may lie between 8 and 32 and is 16 until the first synthesis. At 16 the
windows hold 16 x 16 x 46 = 11,776 flip-flops, the largest part of the design. The depth is set at the
first synthesis to the value whose placed instance count comes nearest to 80,000. With an ideal ROB,
unit and odd strides keep eight elements a cycle at a depth of 8 as well, and only irregular streams
gain from a deeper window.

.. list-table:: Value fixed at first synthesis
   :header-rows: 1

   * - Parameter
     - Value
     - Synthesized cells
   * - ``WINDOW_DEPTH``
     - to be fixed at first synthesis
     - to be measured

*Entry.* A queue and window entry is 46 bits (``sau_pkg::entry_t``).

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - ``row_addr``
     - 35
     - element address ``[38:4]``
   * - ``position``
     - 3
     - ROB bank
   * - ``rob_row``
     - 6
     - ROB row
   * - ``store``
     - 1
     - 1 for a store element
   * - ``op_start``
     - 1
     - first entry of its operation in this bank

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Clocks
     - Use
   * - ``func``
     - vclk 0.909 ns, hclk 2.0 ns
     - normal operation. The clocks are asynchronous to each other.
   * - ``shift``
     - 10 ns
     - scan shift at 100 MHz. ``test_mode`` is 1 and the hclk domain runs from vclk.
   * - ``bist``
     - vclk 0.909 ns, hclk 2.0 ns
     - memory BIST at speed

Timing is closed at the SS corner (0.63 V, 100 C) with 5% OCV, a setup uncertainty of 27 ps and a hold
uncertainty of 8 ps, and hold is also closed at FF. SLVT cells are held to at most 32% of instances.

*Resets.* ``vrst_n`` and ``hrst_n`` are asynchronous at the pins. Each passes through a separate
two-flop synchroniser, and the synchroniser output is used as a synchronous reset, because no ASAP7
scan flop has an asynchronous reset. In ``test_mode`` the pins drive the resets directly. What a reset
of one domain alone does at the ports is given in the Balta-SAU interface document.

*Crossings.* Signals pass between the two domains only through ``sau_request_sync`` (a request
handshake, for the BIST start) and ``sau_sync`` (two flops, for level signals such as the status
bits).

*Clock gating.* Gates use the kit's ICG cell behind ``sau_clock_gate``, with the test enable tied to
``scan_en``. Each bank slice, the AG, the ROB staging and drain logic, and the crossbar and pipeline
registers are gated. The synchronised reset is ORed into every gate's enable. Without this, a unit
that is idle during reset keeps its gate closed and its control registers are never reset.

*Clock tree.* The vclk tree must have an insertion delay of at most 380 ps and a skew of at most 60 ps
at every corner, gate levels included, so that it balances with the register file and the bank
controllers on the same tree. The vclk pin sits in the middle of the south edge. The tree is built
from LVT cells:

* one trunk on the upper signal layers with non-default spacing,
* one level of unit gates, and a second level of register-group gates where a unit needs it,
* leaf buffers.

An RVT tree was estimated at about 410 ps at SS and an LVT tree at about 335 ps, which leaves 45 ps
of margin.

Floorplan
---------

*Outline.* The core is a rectangle 1.5 times as tall as it is wide, at 62% starting utilization,
where utilization counts cells, taps and macros over the core. It is fixed at RTL freeze from the
synthesized area, with a 1.08 um margin to the die on each side. On the first size estimate:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Size (um)
     - Count
     - Area (um2)
   * - Standard cells (estimate)
     -
     -
     - 14,600
   * - ``fakeregfile_32x46``
     - 6.08 x 16.80
     - 16
     - 1,634
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 8
     - 1,873
   * - Core at 62%
     - 139.5 x 209.5
     -
     - 29,205
   * - Die
     - 141.7 x 211.7
     -
     -

The core width is ``sqrt((14,600 + 3,507) / 0.62 / 1.5)`` = 139.5 um, rounded up to the site grid,
and the height is rounded up to whole rows.

*Pins.* Pins on the east and west edges use M4 and M6, and pins on the south edge M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 12 50 12 26

   * - Edge
     - Ports
     - Pins
     - Mean pitch on the estimate
   * - East
     - 16 bank ports of 166 pins each, in bank order, bank 0 at the north end
     - 2,656
     - 80 nm
   * - West
     - VRF links (``rf_*``)
     - 1,120
     - 189 nm
   * - South
     - AHB (86), test (34), clocks and resets (4)
     - 124
     - 1.1 um

The east edge is the tight one. Bank ``b`` gets the sixteenth of the edge beside its half band, 13.2 um
less 0.5 um at each end, so 12.2 um for 166 pins. That stretch holds 254 M4 tracks (48 nm pitch) and
191 M6 tracks (64 nm pitch). Using every other track of both layers gives 222 places, so the pins fit
with a free track between neighbours. The vclk pin is fixed in the middle of the south edge on M5,
under the trunk of its tree.

*Bumps.* VDD and VSS bumps each lie on a 50 um pitch, with the two rails offset by 25 um. Six columns
at 25 um spacing span 125 um, so a die wider than 125 um can carry three columns of each rail. We
centre the columns on the die, which on the estimate puts VDD at 8.3, 58.3 and 108.3 um and VSS at
33.3, 83.3 and 133.3 um from the west die edge.

*Macros.* Macros stay unrotated (R0 or MY) because their M4 pins are reached from the side.

* The eight ROB macros form two columns of four, centred on the core height with 6 um between
  macros. The columns sit under the second (VSS) and third (VDD) bump columns. Both are mirrored (MY),
  so their pins face east towards the crossbars. The channel between the columns stays wide enough
  for tapped rows.
* The VRF port flops, store data staging and row assembly sit between the west pins and the ROB
  stack, and the address generator and queue write steering east of it, in a 16 um logic channel.
* The rest of the core to the east holds eight horizontal bands, each with two bank slices in bank
  order from the north. Each queue macro is mirrored with its pins facing east into its slice's
  window logic, and the bank port flops sit beside the east pins.
* The AHB register file and the BIST controller sit at the south.
* The macros have a 2 um halo, and rows shorter than 14 um beside them are dropped so that each
  row keeps a tap.

*Power grid.* M8 and M9 carry only power, and signals route on M1 to M7. The grid is fed only at
the bump positions.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - row
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - straps, and 2.16 um straps over the macros to pick up their M4 supply bars
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8
     - 1.5
     - 5.0
     - near-solid straps
   * - M9
     - 1.5
     - 10.0 per net pair
     - two VDD then two VSS straps in each 10 um, placed so that each bump lands on a strap of its
       net

*Static IR budget.* The limit is 3% per rail at 1.25 times full-load power. Static drop scales with
current, so we hold it as 2.4% at full-load power, which is 16.8 mV at the typical 0.7 V. Each queue
macro counts 3 mW and each ROB macro 5 mW, 88 mW together (126 mA at 0.7 V), of which the ROB stack
draws 40 mW. The ROB stack is therefore the hot spot and sits under two bump columns. A
resistive-sheet estimate with practical M8/M9 straps gave 15.9 to 17.4 mV with three columns per rail
over the block and 18.5 to 20.5 mV with two.

Power
-----

Standard-cell power is measured on the final netlist from the activity of the testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Activity
     - Target (standard cells)
   * - ``workload``
     - full load: 256-element unit-stride loads and stores alternating back to back at eight elements
       a cycle
     - reference (100%)
   * - ``quarter``
     - one 64-element unit-stride operation every 32 cycles
     - at most 40% of full load
   * - ``idle``
     - reset done, no operations
     - at most 15% of full load

SRAM power is reported apart and marked as an estimate, because the macros have only typical,
abstract views. On the idle and workload runs every macro's read and write enables are low in every
cycle without an access.

.. list-table:: Measured power
   :header-rows: 1

   * - Run
     - Standard cells (mW)
     - SRAM, estimate (mW)
     - Ratio to full load
   * - ``workload``
     - to be measured
     - to be measured
     - 100%
   * - ``quarter``
     - to be measured
     - to be measured
     - to be measured
   * - ``idle``
     - to be measured
     - to be measured
     - to be measured

Test
----

*Scan.* Flops are replaced by scan flops after the floorplan and stitched by location after the first
global placement into 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Chain lengths differ by at
most one flop. Shift runs at 100 MHz with ``test_mode`` and ``scan_en`` at 1.

* The ASAP7 scan flop (SDFH) has only a QN output, so every stage inverts. A bit shifted through a
  chain of ``N`` flops leaves it inverted when ``N`` is odd, and the shift simulation expects this.
* A synchroniser's first stage is never the last flop of a chain, so it does not drive a long route
  to ``scan_out`` and its settling time in functional use is kept.
* The macros are not scanned.

*Memory BIST.* A write of 1 to ``BIST_CTRL`` requests a start. The start stays pending until the unit
is idle and then runs March C- (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0) on all 24 macros
in parallel at vclk speed, with solid and inverted data. The controller drives a broadcast bus, each
wrapper compares its read data one cycle after the read and keeps a sticky fail bit, and the queue
RAMs skip addresses 32 to 63. When the test is done, the queue and ROB pointers and the window valid
bits are reset. The registers and the port behaviour around a BIST are in the Balta-SAU interface
document.

Protocol models
---------------

.. note::

   Placeholder. The models of the ordering and retirement protocol and of the pick, return, staging
   and drain pipeline are being written. This section will state what each model checks (ownership,
   data, order, deadlock), its size, what it leaves out, what its writer had to decide, and the
   directed test made from each counterexample.
