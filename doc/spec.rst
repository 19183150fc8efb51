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
budgets, the physical plan and the verification.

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
       arbitration, drain and row assembly, load output register and skid entry, operation-order FIFO
   * - Bank array
     - ``sau_bank_array``
     - sixteen bank slices, schedule counter, store-data and return crossbars, tag pipeline, bank
       request and response registers, response check
   * - Register file
     - ``sau_ahb_regs``
     - AHB-Lite slave and registers (hclk)
   * - BIST controller
     - ``sau_bist``
     - March C- test of all 24 macros (vclk)
   * - Wrappers
     - ``sau_queue_ram``, ``sau_rob_ram``, ``sau_clock_gate``, ``sau_clock_mux``, ``sau_sync``,
       ``sau_request_sync``, ``sau_reset_sync``
     - SRAM macros, clock gates, test clock mux, synchronisers and handshakes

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
flag has to cross between slices. Each slice keeps its own registered copy of its turn and its
paired ROB bank, which keeps the counter out of the selector loop.

A pick of bank ``b`` in cycle ``t``, paired with ROB bank ``k``, moves as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - ``t``
     - the selector picks, and the pick is registered inside the slice
   * - ``t+1``
     - the picked entry leaves the window and its row address is read out. For a store, read enable
       and row at ROB bank ``k``. This read always wins. The bank's credit is returned.
   * - ``t+2``
     - ROB read data, or data forwarded from a staging entry, crosses the store-data crossbar
       (ROB bank ``k`` to bank ``b``) into the bank request register near the east edge
   * - ``t+3``
     - request on ``bank_req_*``
   * - ``t+11``
     - for a read, the response is on ``bank_rsp_*`` and is captured in the response register
   * - ``t+12``
     - the return crossbar gives bank ``b``'s response to ROB position ``k``, with the ROB row carried
       from the pick in the tag pipeline. It is written into a row assembly register, taken straight
       into the output register with the head row, or written through ROB write port ``k``. This
       write always wins.

Removing the picked entry one cycle late is legal because a bank never picks in two consecutive
cycles. It takes the window collapse and the address read-out out of the selector loop.

Banks ``b`` and ``b+8`` never issue in the same cycle, so the store-data crossbar has one 8-way
select per bank pair, driven by a registered one-hot copy of ``sched[3:1]``. The return crossbar
first takes the bank of each pair whose response is expected, and then makes the same 8-way
selection with the value of ``sched`` from cycle ``t``.

Address generator
~~~~~~~~~~~~~~~~~

Accepted operations wait in a two-entry operation queue. The AG registers the lane offsets
``l * stride`` (``l`` = 0 to 7) and the beat step ``8 * stride`` of the queue head in a set-up
cycle, then loads the lane addresses and banks of the first beat into its beat registers, and then
emits one beat, or part of one, per cycle. The set-up of the next operation overlaps the emission of
the current one, so back-to-back operations leave no bubble.

*Emission.* In emission cycle ``e`` the AG takes lanes ``s`` to 7 of the current beat, where ``s`` is
the first lane not yet emitted. The emission stops before the first lane whose bank repeats a bank
already used in this emission, and after the last element of the operation, so each queue gets at
most one write per cycle. With ``g = gcd(stride mod 16, 16)``, an emission carries ``16/g`` lanes at
most. Unit and odd strides, and strides of 2 mod 4, never stop. A stride of 0 mod 16 emits one lane
per cycle. The emitted lanes are registered and steered to their banks in cycle ``e+1``, and they
can be picked from cycle ``a = e + 2``, the arrival cycle.

*Stalls.* The AG emits nothing in a cycle where a candidate lane's bank lacks credit, where a load
beat needs a new load-ring row and the ring is full, or where a store beat's data is not yet in the
store data buffer, the store ring is full, or a ROB bank's staging holds two rows (Store data,
below).

*Rows.* A load beat takes the next load-ring row (0 to 47, in order) at its first emission. A store
beat takes the next store-ring row (48 to 63, in order) at its first emission. Each operation
starts on a fresh row, so beat ``k`` of an operation is its ``k``-th row and the VRF side needs no
lane shift.

*Rotation.* At the first emission of a row the AG fixes its rotation ``rot``, and with it the ROB
position of each lane. The pairing period of a bank in half 1 (banks 8 to 15) in the arrival cycle
is ``a[3:1]``, and that of a bank in half 0 is ``a[3:1] + a[0]``.

* Odd stride. The position of lane ``l`` is ``(bank(l)[2:0] + rot) mod 8``. The eight lanes of a row
  hit eight different ``bank[2:0]``, so the positions are distinct and all lanes of a half are
  paired in one period. The natural rotation is the period of half 0 if the row has a lane there,
  and the period of half 1 otherwise. A row that reaches the windows in its arrival cycle is picked
  in cycles ``a`` and ``a+1``, or in ``a+1`` and ``a+2`` for an odd arrival with a lane in half 0.
  This is the parity wait.
* Even stride, 0 included. The position of lane ``l`` is ``(l + b0[2:0] + p) mod 8``, where ``b0`` is
  the bank of the row's lane 0 and ``p`` the period of ``b0``'s half in the arrival cycle. Lane 0 is
  then paired in its first eligible cycle, and the other lanes spread over the following periods.

*Reservation at operation boundaries.* Two consecutive odd-stride rows share each pairing period.
At the boundary between two operations, the first row of the new operation can get the same
rotation as the last row of the old one while sharing banks with it. One element in each bank they have in
common would then miss its slot and wait a full turn of the schedule (16 cycles). To avoid this, the AG
keeps the rotation of the last odd-stride row and the banks of the rows that took it, for seven
cycles after that row.

* If the reserved rotation equals the natural one or lies up to three periods after it, the new
  row starts from the reserved rotation, so later rows follow the latest slot until the stream
  catches up.
* If the row then shares a bank with the reserved banks, it takes the next period.

The reservation only steers the rotation. Ordering rests with the selector alone.

The row's lane-to-position map (8 x 3 bits), its lane mask and its last flag are recorded for the
drain (loads) or the staging (stores).

Bank slices
~~~~~~~~~~~

Each of the sixteen slices holds a request queue RAM (``fakeregfile_32x46``, 32 entries) and a
lookahead window of ``WINDOW_DEPTH`` entries in flip-flops, kept in age order as a collapsing queue.

* An incoming entry goes straight into the window when the RAM part is empty and the window has
  room. Otherwise it is written into the RAM.
* RAM entries move into the window through a registered read (one cycle). A read starts only when
  its entry is sure of a window slot in the next cycle.
* The AG holds ``32 + WINDOW_DEPTH`` credits per bank and keeps one of them back, so its stall
  decision depends on registered state only. At a depth of 8, 39 of the 40 entries can be used. The
  slice returns a credit one cycle after each pick.

The selector is a one-cycle loop from window state, through the pick, to the window update. An
entry is eligible if it belongs to the oldest operation in the window, or if it is a load and no
older window entry is a store. The ``op_start`` bit marks the first entry of each operation in a
bank, which is how the window tells operations apart. A candidate is an eligible entry whose ROB
position equals the paired ROB bank, in a cycle where the bank has its turn. The oldest candidate is
picked and registered with its write bit, ROB position and ROB row. The window collapses and
appends in the next cycle.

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
     - store data from a staging entry
   * - Read
     - store-data read at ``t+1``
     - drain read

A read and a write of the same row of one ROB bank must never fall in the same cycle, because the
macro returns unknown data for that case. A drain read of a position only follows its return write,
and a store-data read that finds its data still in staging leaves the macro idle (below).

Store data
~~~~~~~~~~

Store beats enter a two-beat buffer of flip-flops at ``rf_sd``. When the AG emits the first part of a
store row, the row and its rotation are known, so the whole beat moves at that edge into staging,
with lane ``l`` going to ROB bank ``map[l]``. Staging holds two entries per ROB bank. An entry writes
its ROB bank in the first cycle its write port has no return.

* The AG emits a new store row only when no ROB bank's staging holds two rows. The second entry
  takes a row whose predecessor lost its write port to returns.
* A store-data read at ``t+1`` of a row still held in staging takes the data from the staging entry,
  one cycle later, and keeps the macro's read enable low. A row is therefore never read and written
  in one cycle.

Store-ring rows are freed in order, one a cycle, once all their elements have been read. A store is
complete when its last row is freed. Its ``rf_st_done`` pulse then waits for its turn in the
operation-order FIFO.

Load return and row assembly
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drain works on the load-ring head row ``H``. Two row assembly registers hold rows ``H`` and
``H+1`` (slot chosen by row parity), each with eight 64-bit positions and their valid bits.

* A return for row ``H`` or ``H+1`` goes into its assembly register and uses no ROB port.
* Returns and drain read data that arrive in the current cycle count towards the head row. When
  they complete it, the head row goes straight to the output register in the same cycle.
* If the head row was already complete at the start of the cycle, its register passes to row
  ``H+2`` at the same edge, and a return for ``H+2`` in that cycle is bypassed into it as well.
* Any other return is written into the ROB, and the row's in-ROB bit for that position is set at the
  same edge. Positions of rows ``H`` and ``H+1`` that are in the ROB are fetched by drain reads in
  cycles where the read port has no store-data read.

Rows of odd strides complete in pairs, and the same-cycle completion keeps them off the ROB ports.
The output register takes lane ``l`` from position ``map[l]``, with the mask and last flag from the
row record, and the load-ring row is freed. The last row of a load is taken only when the load heads
the operation-order FIFO, so a short load in idle banks cannot pass an older store that still waits
in a busy bank.

Output stage
~~~~~~~~~~~~

The output register drives ``rf_ld_*``. A skid entry behind it takes the head row when the output
register is full and not being emptied, and refills the output register at its next transfer.
``rf_ld_ready`` therefore steers only the output multiplexers and never reaches the drain. The head
row drains only while the skid entry is empty.

Operation-order FIFO and idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The operation-order FIFO is 64 entries deep, one for each accepted operation, so that it does not
limit before the rings do. A store at its head pulses ``rf_st_done`` once the store is complete and
no last load beat sits in the output register or the skid entry. Its timing at the port is given in
the Balta-SAU interface document, section Store completion. A load at its head leaves the FIFO when
its last row enters the output stage.

The unit is idle when the operation queue, the AG, the queues and windows, the pick, request and
return pipelines, both ROB rings, staging, the store data buffer, the output register and skid entry
and the operation-order FIFO are all empty, and no accepted store owes data. BIST waits for idle
(Test, below).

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
     - beat registers: lane addresses and banks of beat 0
   * - 3
     - emission: stop rule, row and rotation into the emission register. A store beat moves into
       staging.
   * - 4
     - steering: entries written into the windows
   * - 5
     - pick in the arrival cycle ``a``, into the pick register
   * - 6
     - ROB store-data read, entry removed from the window
   * - 7
     - store-data crossbar into the bank request register
   * - 8
     - request sampled at the bank port

That gives 8 edges, and 9 when the parity wait delays the first lane. Even strides reach 8 or 9 as
well, because lane 0 is paired on arrival. Loads pass through the store-data read step as well, so
both kinds leave alike.

Return to data takes 2 edges. The response is sampled at edge R0. In the next cycle it crosses the
return crossbar, completes the head row and is loaded into the output register at R1, and the beat
is transferred at R2. A return that misses the assembly registers takes the ROB write and a drain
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
* With the per-row rotation and the reservation at operation boundaries, a row emitted in cycle
  ``e`` is paired in cycles ``e+2`` to ``e+4``, so in a steady stream each entry finds its pairing
  slot on arrival and the windows stay short.
* In each cycle the eight eligible banks meet eight different ROB banks, so eight picks can issue.

Why the ring split and the bypass free the ROB ports: at eight elements a cycle each element needs
one write and one read of its ROB bank, so each port would be busy in every cycle. Returns for rows
``H`` and ``H+1`` go into the assembly registers or straight to the output register and need neither
port, which leaves the write ports to staging and the read ports to store-data reads. Store rows live
in a separate ring and are freed as soon as they are read, so store data never waits behind
undrained load rows.

Main sizes
----------

*ROB rings.* The macro fixes 64 rows. A bypassed load row is held from its first emission ``e`` to
the output register, about ``e + 2`` (windows) ``+ 2`` (parity and the second half) ``+ 12`` (pick to
return) ``+ 1`` (output register), so about 18 rows are in use at one row per cycle. A store row is
held from ``e`` to its store-data read at about ``e + 5``, so about 6 rows. We give the loads 48 rows,
which covers the round trip more than twice and absorbs window waits and short ``rf_ld_ready`` stalls,
and the stores 16 rows, which covers ten cycles of waiting behind older operations in a bank.

*Queue.* The macro holds 32 entries. A 256-element unit-stride operation puts 16 entries into each
bank, so the queue and a window of 8 hold two and a half such operations per bank. A stride of
0 mod 16 puts every element into one bank, and the AG then stalls on credit at half an element per
cycle, which is that bank's rate.

*Window.* ``WINDOW_DEPTH`` is 8 in every module. The windows are the largest flop group (16 x
``WINDOW_DEPTH`` x 46 bits), so the depth was chosen at the first synthesis as the value whose placed
instance count comes nearest to 80,000.

.. list-table:: Window depth at the first synthesis
   :header-rows: 1
   :widths: 25 40 35

   * - ``WINDOW_DEPTH``
     - Synthesized cells
     - Placed instances, at about +20%
   * - 16
     - 106,655 to 110,284 (24,518 to 24,654 flops)
     - about 128,000 to 132,000
   * - 12
     - about 96,200
     - about 115,000
   * - 8
     - about 85,800 to 89,400
     - about 103,000 to 107,000

Placement adds about 20% to the synthesized count for taps, port buffers, the ``scan_en`` tree and
repair. Depth 8 comes nearest 80,000 but remains above it. The cycle model gives the same
throughput at depths 8, 16 and 32 on the regular streams (Cycle model, below), and only irregular
streams gain from a deeper window, so nothing is lost at 8.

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

*Crossings.* Signals pass between the two domains only through these cells:

* ``sau_request_sync``, a four-phase request and acknowledge handshake, for the BIST start and the
  ``ERROR`` clear,
* ``sau_sync``, two flops, for the level signals ``STATUS``, ``ERROR`` and ``BIST_FAIL``,
* ``sau_reset_sync``, two plain flops for each reset.

The crossing paths are bounded by a maximum delay of one vclk period (909 ps) that ignores clock
latency, with hold not checked across them.

*Test clock mux.* In ``test_mode`` the hclk domain is clocked from vclk. The mux is built from kit
cells (an inverter and an AO22) instantiated in ``sau_clock_mux``, so that case analysis on
``test_mode`` cuts vclk from the hclk domain in functional mode.

*Clock gating.* Gates use the kit's ICG cell behind ``sau_clock_gate``, with the test enable tied to
``scan_en``. Each bank slice, the AG, staging, the ROB, the drain, the operation-order FIFO, the
BIST sequencer and the tag pipeline stages are gated, and each window slot has its own gate behind
its slice's gate. The synchronised reset is ORed into the enable of every gate whose group holds
reset state. Without this, a unit that is idle during reset keeps its gate closed and its control
registers are never reset. The window slots and the bank request address and data registers hold no
reset state, and the request register gates are held closed during reset so that those fields keep
their values.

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
at 25 um spacing span 125 um, so a die wider than 125 um can carry three columns of each rail. The
bump grid belongs to the chip, so its first VDD bump is fixed at (4.271, 24.630) um from the die's
south-west corner: VDD columns at 4.3, 54.3 and 104.3 um, VSS columns at 29.3, 79.3 and 129.3 um,
and four rows 50 um apart. Each bump is taken as a 16 um pad.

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
     - 0.12 (0.216 over macros)
     - 5.4 (1.08 over macros)
     - straps, denser over the macros to pick up their M4 supply bars
   * - M6
     - 0.288
     - 5.4 (2.16 over macros)
     - straps
   * - M7
     - 0.544
     - 10.8 (2.16 over macros)
     - straps
   * - M8
     - 1.5
     - 5.0
     - near-solid straps
   * - M9
     - 1.778
     - 5.556, alternating VDD and VSS
     - nine pitches make 50 um, so each bump lands on the centre of a strap of its own net, and
       each rail has about a third of the layer

*Static IR budget.* The limit is 3% per rail at 1.25 times full-load power. Static drop scales with
current, so we hold it as 2.4% at full-load power, which is 16.8 mV at the typical 0.7 V. Each queue
macro counts 3 mW and each ROB macro 5 mW, 88 mW together (126 mA at 0.7 V), of which the ROB stack
draws 40 mW. The macros' own Liberty power comes on top in the sign-off's workload (about 124 mW),
so the macros, and the queue RAMs among them (about 9 mW each in 6.08 x 16.8 um), are the hot spots.
The grid over every macro therefore has M5, M6 and M7 straps at 2.16 um or less, and each bump feeds
the grid over its pad rather than at a point. The sign-off drop on the routed layout is 1.45% on VDD
and 1.72% on VSS (run record ``runs/ir_grid.rst``).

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
is idle and then runs March C- (w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0) over 64
addresses on all 24 macros in parallel at vclk speed, with solid and inverted data. The queue RAMs
skip addresses 32 to 63.

* The controller drives a registered broadcast bus. Each wrapper compares its read data one cycle
  after the read and keeps a sticky fail bit.
* The pass bit and the fail bits are captured two cycles before ``done``, so a register read that
  shows ``done`` also shows the final result.
* A run takes 648 vclk cycles from the start being taken to ``done`` (unit harness).
* The last cycle of the run flushes all front and bank-array state except the fail bits.
  ``rf_ld_data``, ``rf_ld_mask`` and ``rf_ld_last`` keep their values, because the outputs hold
  whenever no transfer takes place.

The registers and the port behaviour around a BIST are in the Balta-SAU interface document.

Verification
------------

Testbench
~~~~~~~~~

The self-checking testbench drives the VRF links, models the sixteen banks with ``BANK_LATENCY`` = 8
and the AHB master, and checks the port rules of the Balta-SAU interface document and the data of
every beat and request against a reference model. It has twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``workload``
     - full load, ``elements_per_cycle``
   * - ``odd_stride``
     - odd strides, ``odd_stride_elements_per_cycle``
   * - ``latency``
     - single operations on an idle unit over bases 0 to 15 and several strides and lengths,
       ``first_request_cycles`` and ``return_to_data_cycles``
   * - ``quarter``, ``idle``
     - activity for the power targets
   * - ``irregular``
     - random strides and lengths, data and ordering checks
   * - ``backpressure``
     - ``rf_ld_ready`` and ``rf_sd_valid`` stalls, ``STATUS.idle`` while the last beats of loads wait on
       ``rf_ld``, and rows held in the ROB leaving one a cycle once ``rf_ld_ready`` rises
   * - ``vreset``, ``hreset``
     - resets of one domain during traffic and around AHB transfers, and in ``vreset`` the reuse of every
       load-ring row after a reset that met a full ring, and a one-cycle reset in test mode in the cycle that
       writes a load return into the ROB
   * - ``bank_error``
     - missing and unexpected bank responses, ``ERROR`` and its clear
   * - ``bist``
     - a BIST started during loads, with an operation offered as the start becomes pending, a second
       start right after the first ends, and two starts written around the end of a vclk reset, which
       give exactly one BIST
   * - ``single_bank``
     - operations whose elements all go to one bank or two, far past a queue's credits, with and
       without ``rf_ld_ready`` stalls, and beats with one lane in a bank that has no credit left

.. list-table:: Testbench figures (testbench, commit 0984569)
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - Measured
     - Bound
   * - ``elements_per_cycle``
     - 7.996
     - at least 7.9
   * - ``odd_stride_elements_per_cycle``
     - 8.000
     - at least 7.9
   * - ``first_request_cycles``
     - 9
     - at most 9
   * - ``return_to_data_cycles``
     - 2
     - at most 6

All twelve runs pass on the RTL in Verilator and in the four-state simulator (commit df4505f). A separate four-state
reset check (``scripts/xcheck.sh``) starts the design from unknown state, applies both resets and
reports any unknown value on a control output (``rf_op_ready``, ``rf_sd_ready``, ``rf_ld_valid``, ``rf_ld_mask``,
``rf_ld_last``, ``rf_st_done``, ``bank_req_valid``, ``bank_req_write``,
``ahb_hreadyout``, ``ahb_hresp``) once reset has acted. RTL assertions are disabled while the reset
of their domain is asserted.

Cycle model
~~~~~~~~~~~

The cycle model is a full-size Python model of the microarchitecture: 16 banks with 32-entry queue
RAMs and windows with credits, the schedule and pairing, the rotation and stop rules, both ROB rings,
staging at emission, the row assembly with bypass, the port priorities and the output register. It
carries the identity of every element and checks the per-bank ordering rule, that every element is
requested once, the data of every store request and load lane, and the order of last load beats and
store completions. A stall of 2,000 cycles is reported as a deadlock. Bases are random (seed 1) and
operations have 256 elements. The stall stream holds ``rf_ld_ready`` low for 4, 8, 2, 6 and 3 cycles
at cycles 300, 700, 1100, 1500 and 1900.

It leaves out the AHB side, the BIST hand-off, resets and clock gates, takes the queue RAM read as one
registered cycle, and returns bank data only as element identities.

.. list-table:: Elements per cycle (cycle model)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stream
     - As first specified
     - With the changes, W = 8
     - With the changes, W = 32
   * - full load, 64 operations alternating L, S
     - 4.705
     - 7.992
     - 7.992
   * - odd strides 3, 5, 7, 9, 15, -1, -3, 70 operations
     - 4.669
     - 7.993
     - 7.993
   * - L, L, S, S, 64 operations
     - 4.947
     - 7.992
     - 7.992
   * - 16 loads then 16 stores, 64 operations
     - 4.695
     - 7.992
     - 7.992
   * - full load with ``rf_ld_ready`` stalls
     - 4.705
     - 7.885
     - 7.885
   * - irregular (strides 0 to 16, 1 to 256 elements)
     - fails the ordering checks
     - 2.241
     - 2.333

As first specified the pipeline gave the same figure at every depth, and with the changes the
regular streams reach the same figures at depths 8, 16 and 32. Seeds 2 to 4 gave the same figures to
three decimals. With the changes, single operations on an idle unit take at most 9 cycles from
accept to first request. Seven changes brought the figures up, and each is now part of the design.

.. list-table:: Changes from the cycle model and the message model
   :header-rows: 1
   :widths: 4 30 66

   * - No.
     - Change
     - Cause
   * - 1
     - A staging entry is busy only if it will still hold data after this cycle
     - Read literally, the entries loaded at one emission are still full in the next cycle, so stores
       went out every other cycle (6.48 with this change alone).
   * - 2
     - Set-up overlapped with emission
     - A set-up cycle after each operation's last beat costs one cycle in 33.
   * - 3
     - Returns of the current cycle count towards the head row
     - Rows that straddle the two halves and arrive in an odd cycle spread their returns over three
       cycles, so returns fell out of two assembly registers into the ROB and the drain ran at two
       rows in three cycles (6.2 on unit-stride loads at base 3).
   * - 4
     - Reservation at operation boundaries
     - The first row of an operation got the rotation of the last row of the previous one and lost
       16 cycles in each common bank (6.81 full load, 7.22 odd strides without it).
   * - 5
     - Even-stride map anchored on lane 0's bank
     - A stride-16 load at base 4 waited 15 cycles for its first request.
   * - 6
     - Forwarded reads keep the macro read enable low
     - A forwarded read also read the macro while staging wrote the same row.
   * - 7
     - Last load row held until the load heads the operation-order FIFO
     - A short load's last beat could leave before an older store's ``rf_st_done``.

Changes 1 to 4 are what lift the figures. Change 7 costs nothing on the streams above. The model
implements change 3 as three assembly registers judged from the head after the edge, and the RTL as
two registers plus the same-cycle completion of the head row described under Load return and row
assembly. The RTL reaches the bounds with it (testbench, commit 0984569).

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the ordering and retirement protocol. Both run with ``make model``, together
with the cycle model and the directed cases, in about 2.5 minutes.

*Message model.* Operations are messages with no clock. Up to three operations of two elements
each, in any mix of loads and stores and with each element in either of two banks, are accepted,
emitted, staged, picked, executed, returned, drained and retired by rules that can fire at any time.
Every receiver checks the message against its own state. The model checks slot ownership, that each
load element returns the data of the youngest older store to its bank, that store data is the
element's own, that the selector never breaks the ordering rule, that last load beats and store
completions come in operation order, and, by liveness, that every operation can still retire. It
leaves out timing, the schedule, the ROB positions and operations longer than one row. Four
operations took 29 million states, so it runs with three.

*Pipeline model.* One rule advances the whole pipeline by one cycle, with the operation offer,
``rf_sd_valid`` and ``rf_ld_ready`` chosen freely in every cycle. It holds two banks, two ROB banks,
a two-entry window and a one-entry queue RAM per bank, a two-bit schedule, the AG with its set-up,
a load ring of three rows, a store ring of two, staging, the store data buffer, the pipeline to the
return write (bank latency 1), the assembly registers, the drain reads, the output register and the
operation-order FIFO. It checks ownership of every assembly position, ROB slot, staging entry and
ring row, that no ROB bank is read and written on one row in one cycle, lane data, the selector rule,
credits, retirement order and liveness. At this size two banks share each ROB bank, so it uses the
even-stride map and leaves out the reservation, which is a throughput measure. Store-data forwarding
is not reached at this size and is checked only by the cycle model.

.. list-table:: Murphi runs
   :header-rows: 1
   :widths: 46 14 10 30

   * - Model and rules
     - States
     - Time
     - Result
   * - message model
     - 1,014,433
     - 25 s
     - no error, liveness proved
   * - message model, last beat not held back
     - 69,138
     - 1 s
     - last load beat before an older store completed
   * - pipeline model, with the changes
     - 394,570
     - 18 s
     - no error, liveness proved
   * - pipeline model, rules as first specified
     - 389,646
     - 17 s
     - no error, liveness proved
   * - pipeline model, selector rule broken on purpose
     - 6,312
     - < 1 s
     - entry passes an older entry of another operation

Each failure became a directed case that the cycle model runs with the changed rules, where all
pass, and with the first rules, where the marked ones must fail.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - First rules
     - Changed rules
   * - ``store_done_before_load``
     - load last beat at cycle 51, store done at 69
     - in order
   * - ``even_stride_first_request``
     - 15 cycles
     - 9 cycles
   * - ``straddle_rows``
     - 6.206 elements a cycle
     - 7.938
   * - ``operation_boundary``
     - 5.007 elements a cycle
     - 7.969
   * - ``staging_forward``
     - pass (8 forwarded reads)
     - pass
   * - ``late_store_data``
     - pass
     - pass

Not checked by the models: the forward path in the pipeline model, operations of more than one row
and more than three operations in the Murphi models, and the AHB side, BIST and resets in the cycle
model. These are covered by the testbench runs above.
