Balta-SAU interface
===================

Balta-SAU has four groups of ports: the links to the vector register file (VRF) on the west edge,
sixteen bank ports on the east edge, an AHB-Lite slave and the test ports on the south edge. The VRF
and bank ports run on vclk and the AHB slave on hclk. The two clocks are asynchronous. While vclk
runs, hclk may stop without affecting the vclk side.

Ports
-----

Bank ``b`` uses bits ``[35b+34:35b]`` of ``bank_req_addr`` and bits ``[64b+63:64b]`` of
``bank_req_wdata`` and ``bank_rsp_rdata``. Lane ``l`` of a data beat is bits ``[64l+63:64l]``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Description
   * - ``vclk``
     - in
     - 1
     -
     - datapath clock, 1.1 GHz
   * - ``vrst_n``
     - in
     - 1
     - async
     - vclk domain reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - register clock, 500 MHz
   * - ``hrst_n``
     - in
     - 1
     - async
     - hclk domain reset, active low
   * - ``rf_op_valid``
     - in
     - 1
     - vclk
     - operation offered
   * - ``rf_op_ready``
     - out
     - 1
     - vclk
     - operation can be accepted
   * - ``rf_op_store``
     - in
     - 1
     - vclk
     - 1 for a store, 0 for a load
   * - ``rf_op_base``
     - in
     - 39
     - vclk
     - address of element 0, in 8-byte words
   * - ``rf_op_stride``
     - in
     - 32
     - vclk
     - signed stride, in elements
   * - ``rf_op_length_m1``
     - in
     - 8
     - vclk
     - number of elements minus one
   * - ``rf_sd_valid``
     - in
     - 1
     - vclk
     - store data beat offered
   * - ``rf_sd_ready``
     - out
     - 1
     - vclk
     - store data beat can be accepted
   * - ``rf_sd_data``
     - in
     - 512
     - vclk
     - store data beat, eight lanes
   * - ``rf_ld_valid``
     - out
     - 1
     - vclk
     - load data beat offered
   * - ``rf_ld_ready``
     - in
     - 1
     - vclk
     - VRF takes the load data beat
   * - ``rf_ld_data``
     - out
     - 512
     - vclk
     - load data beat, eight lanes
   * - ``rf_ld_mask``
     - out
     - 8
     - vclk
     - lanes present in the beat
   * - ``rf_ld_last``
     - out
     - 1
     - vclk
     - last beat of the load
   * - ``rf_st_done``
     - out
     - 1
     - vclk
     - one-cycle pulse per completed store
   * - ``bank_req_valid``
     - out
     - 16
     - vclk
     - request to bank ``b``
   * - ``bank_req_write``
     - out
     - 16
     - vclk
     - 1 for a write
   * - ``bank_req_addr``
     - out
     - 560
     - vclk
     - row address, element address ``[38:4]``
   * - ``bank_req_wdata``
     - out
     - 1024
     - vclk
     - write data
   * - ``bank_rsp_valid``
     - in
     - 16
     - vclk
     - read response from bank ``b``, checked only
   * - ``bank_rsp_rdata``
     - in
     - 1024
     - vclk
     - read data
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - this slave is ready
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - always 0 (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``scan_in``
     - in
     - 16
     - vclk
     - chain inputs, shift mode
   * - ``scan_out``
     - out
     - 16
     - vclk
     - chain outputs, shift mode
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, also the clock gates' test enable. 0 in functional use.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test: resets from the pins, hclk domain clocked by vclk. 0 in functional use.

In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0, because the chains are stitched in the
layout.

Protocols
---------

Every vclk port is sampled and driven at the rising edge of vclk. On a valid/ready link a transfer
takes place at an edge where both are high. ``rf_op_ready`` and ``rf_sd_ready`` do not depend on
the valid of their link in the same cycle, and the unit does not need an offered valid to stay high
until its transfer.

Operations
~~~~~~~~~~

An operation is accepted at an edge where ``rf_op_valid`` and ``rf_op_ready`` are high.
``rf_op_ready`` is low:

* while the synchronised vclk reset is asserted (Resets, below),
* from the cycle in which a BIST start becomes pending until the BIST is done,
* while the two-entry operation queue or the operation-order FIFO is full.

Store data
~~~~~~~~~~

A store of ``n`` elements takes ``ceil(n/8)`` beats on ``rf_sd``, in store order. Beat ``k`` carries
elements ``8k`` to ``8k+7``, element ``8k+l`` in lane ``l``. Lanes past the end of the store in its
last beat are ignored. A beat can be accepted at the earliest one edge after its store.
``rf_sd_ready`` is high only while an accepted store still owes beats and the two-beat store data
buffer has room. It is low while the synchronised vclk reset is asserted and while a BIST runs. While
a BIST start is pending, beats of stores already accepted are still taken. ``rf_sd_valid`` must not
wait for ``rf_op_ready``, ``rf_st_done`` or a beat of a younger load, which would deadlock.

Load data
~~~~~~~~~

Loads return beats in operation order, ``ceil(n/8)`` beats for a load of ``n`` elements. Beat ``k``
of the oldest load carries elements ``8k`` to ``8k+7``, element ``8k+l`` in lane ``l``.
``rf_ld_mask`` is ``(1 << m) - 1`` for a beat of ``m`` elements, and lanes outside it carry no defined
data. ``rf_ld_last`` is 1 on the last beat of each load.

While ``rf_ld_valid`` is high and ``rf_ld_ready`` low, ``rf_ld_valid``, ``rf_ld_data``, ``rf_ld_mask``
and ``rf_ld_last`` hold. While ``rf_ld_valid`` is low the other three keep their last values, also
through the end of a BIST. A vclk reset sets ``rf_ld_mask`` and ``rf_ld_last`` to 0 and leaves
``rf_ld_data`` as it was, so ``rf_ld_data`` is unknown from power-up until the first beat.

Store completion
~~~~~~~~~~~~~~~~

``rf_st_done`` is high for one cycle for each store. The beats of all stores are retired in operation
order, one a cycle. A beat is retired in the second cycle after the one in which the last bank request
of its elements was on the port, or in the cycle after the beat before it if that is later. A store's
pulse comes in the first cycle that is no earlier than the retirement of its last beat, later than the
pulse of every older store, and at least two cycles after the transfer of the last beat of every older
load. Each cycle with ``rf_st_done`` high counts one store.

The last beat of a load is offered only after the pulses of all older stores. Taken together, the
transfers of the last beats of loads and the ``rf_st_done`` pulses of stores come in operation order,
each in a later cycle than the one before it.

The order is free elsewhere. Beats other than the last of a load can be transferred before the
``rf_st_done`` of an older store, and bank requests of younger operations can go out before it.

Bank requests
~~~~~~~~~~~~~

Element ``i`` of an operation makes exactly one request, to bank ``A(i)[3:0]`` at row address
``A(i)[38:4]``, with ``bank_req_write`` set for a store and the element's data on ``bank_req_wdata``.
The element address ``A(i)`` is defined in the Balta-SAU specification, section Operation.

* A bank receives at most one request in any two consecutive cycles.
* ``bank_req_write``, ``bank_req_addr`` and ``bank_req_wdata`` of bank ``b`` are valid with
  ``bank_req_valid[b]`` and hold their previous values while it is low.
* ``bank_req_wdata`` of bank ``b`` also holds its previous value for a read request.
* ``bank_req_write`` is reset to 0 by the vclk reset. ``bank_req_addr`` and ``bank_req_wdata`` have no
  reset and are unknown from power-up until the first request (the first write, for
  ``bank_req_wdata``) of their bank.

Bank responses
~~~~~~~~~~~~~~

For a read request to bank ``b`` on the port in cycle ``c``, the bank drives ``bank_rsp_valid[b]``
high and ``bank_rsp_rdata`` of bank ``b`` in cycle ``c + 8`` (``BANK_LATENCY``). The unit takes the read
data in that cycle whatever ``bank_rsp_valid`` says, and compares ``bank_rsp_valid`` with its
schedule of reads:

* ``bank_rsp_valid[b]`` low in the response cycle of a read sets ``ERROR.rsp_missing``,
* ``bank_rsp_valid[b]`` high with no read request to bank ``b`` eight cycles earlier sets
  ``ERROR.rsp_unexpected``.

For 10 cycles (``BANK_LATENCY + 2``) after the synchronised vclk reset ends, ``bank_rsp_valid`` is not
checked, because responses to reads sent before the reset can still arrive.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave has zero wait states and ``ahb_hresp`` is always 0 (OKAY). A transfer is taken when
``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high at the edge that ends its address phase.
Write data is taken and read data driven in the following data phase. Only word accesses
(``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) are defined, and ``ahb_hsize`` is not decoded.

``ahb_hreadyout`` is the inverse of the synchronised hclk reset, so it is low only while that reset is
asserted (Resets, below). The address-phase register has no reset and loads at every edge where
``ahb_hready`` is high. The fabric must hold ``ahb_hready`` low while this slave drives
``ahb_hreadyout`` low.

Ordering and results
--------------------

Requests to one address can only meet in one bank, so the unit keeps order per bank. In each bank, a
request of operation ``j`` never goes ahead of a request of an older operation ``i`` when ``i`` or
``j`` is a store. Loads of different operations may pass each other. Within one operation the order
of elements at the banks is free. A load element returns the data that its bank returned for its
request.

The table gives what is seen at the ports where requests meet on one address or one resource.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - One store, several elements with one address
     - One request per element. The bank keeps the data of any one of these elements, and which one is
       free.
   * - One load, several elements with one address
     - One request per element. These elements return the same data, because no store can reach
       the bank between these requests.
   * - A load and a store of different operations, one address
     - Operation order. A load younger than the store returns the store's data, and a load older than
       the store returns the data from before it.
   * - Two stores of different operations, one address
     - The younger store's data remains.
   * - Two loads of different operations, one address
     - Their requests may go in either order, and both return the same data.
   * - ROB write port: load return against store staging
     - The return wins and the staging write waits for a free cycle. A store-data read that comes first
       takes the data from the staging entry. Only throughput is affected.
   * - ROB read port: store-data read against drain read
     - The store-data read wins and the drain read waits. Load beats may come later, in the same
       order.
   * - A bank queue is full
     - The address generator stops until the bank has credit. The operation queue then fills and
       ``rf_op_ready`` falls. No request is lost or reordered.
   * - The load ring or the store ring is full
     - The address generator stops at the next beat that needs a row of that ring until a row is
       freed. Younger operations wait behind it.
   * - ``rf_ld_ready`` held low
     - The beat on ``rf_ld`` holds. Requests already queued go on and their returns are kept. Once the
       load ring is full the address generator stops, and no ``rf_st_done`` of a store younger than the
       stalled load is given. Nothing is lost, and traffic resumes in order when ``rf_ld_ready`` rises.
       ``rf_ld_ready`` must not wait for ``rf_st_done`` or ``rf_op_ready``, which would deadlock.
   * - Store data offered late
     - The address generator stops at the store's beat. Requests already in the windows go on.
   * - Operation-order FIFO full
     - ``rf_op_ready`` is low until an operation completes.

Register map
------------

The registers are 32-bit words at byte offsets on the AHB slave. An address not listed reads 0, and a
write to it is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 16 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5341_5501
     - identification
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0002_0808
     - [7:0] ``WINDOW_DEPTH``, [11:8] ``BANK_LATENCY`` (8), [19:12] queue depth (32), [31:20] 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0001
     - [0] ``idle``, also 1 while a BIST runs, [1] ``bist_pending``, [2] ``bist_running``,
       [3] ``bist_done``, [4] ``bist_pass``, [31:5] 0
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0x0000_0000
     - [0] ``rsp_missing``, [1] ``rsp_unexpected``, [31:2] 0
   * - 0x010
     - ``BIST_CTRL``
     - WO
     - 0x0000_0000
     - writing [0] = 1 requests a BIST start, reads 0
   * - 0x014
     - ``BIST_FAIL``
     - RO
     - 0x0000_0000
     - [15:0] queue RAM of bank ``b`` failed, [23:16] ROB RAM ``k`` failed, [31:24] 0

* ``CONFIG`` is a constant. Its value is given for ``WINDOW_DEPTH`` = 8.
* ``STATUS``, ``ERROR`` and ``BIST_FAIL`` are held in the vclk domain and read through two-flop
  synchronisers. A change shows after one vclk and two hclk cycles.
* The unit is idle from the cycle after the last ``rf_st_done`` pulse or last load-beat transfer, and not
  idle from the cycle after an operation is accepted.
* ``STATUS`` reads 0, ``idle`` included, while the vclk side is in reset. Its reset column is the value
  read once the vclk side is out of reset and idle.
* The ``ERROR`` bits are sticky. They are cleared by the vclk reset and by writing 1 to the bit. The
  clear crosses to vclk through a request handshake, so a read straight after the write can still
  show the old bit for 4 to 5 hclk cycles. An error detected in the vclk cycle of the clear leaves
  the bit set. ``ERROR`` reads 0 after a vclk reset and is not changed by an hclk reset.
* A write of 1 to ``BIST_CTRL[0]`` is ignored while a start is pending or a BIST runs, and is dropped
  if it reaches the vclk side while that side is in reset.
* A BIST start or an ``ERROR`` clear written alone takes effect at the third vclk edge after the hclk
  edge that ends its write's data phase, or one edge later when a synchroniser flop resolves late.
* A write of 1 to a bit of ``BIST_CTRL`` or ``ERROR`` while an earlier write of 1 to that bit is still
  in its request handshake takes effect only after that handshake has ended, some 8 to 9 hclk cycles
  after the write. Such an ``ERROR`` clear also clears the errors detected in those cycles, so
  firmware should not write ``ERROR`` again within 10 hclk cycles of a write of 1. Such a BIST start
  is ignored, because the first one is pending or running by then, unless a vclk reset dropped it.
* ``bist_done`` and ``bist_pass`` keep their values until the next start is taken
  (``bist_pending`` rises) or a vclk reset. ``BIST_FAIL`` is valid while ``bist_done`` is 1. The pass
  and fail bits settle two vclk cycles before ``bist_done`` is set.

Memory BIST
-----------

A BIST runs in four steps, as seen at the ports:

#. A write of 1 to ``BIST_CTRL[0]`` sends a start request to the vclk side.
#. The start becomes pending, ``bist_done`` and ``bist_pass`` clear and ``STATUS.bist_pending`` is
   set. ``rf_op_ready`` is low from the cycle in which the start becomes pending. An operation transferred at the edge where the start becomes pending is accepted and
   completes before the BIST begins. Operations already accepted complete normally, their store data
   is still taken and their load data returned.
#. When the unit is idle the BIST begins and ``STATUS.bist_running`` is set. A pending start leaves
   pending at the end of the first idle cycle, and the BIST then runs for 647 cycles. While it runs,
   ``rf_op_ready``, ``rf_sd_ready``, ``rf_ld_valid``, ``rf_st_done`` and ``bank_req_valid`` are low.
   A ``bank_rsp_valid`` in this time sets ``ERROR.rsp_unexpected``.
#. At the end of the run ``bist_done`` is set,
   ``bist_pass`` is set if no fail bit is set, and ``BIST_FAIL`` holds one bit per macro.
   ``rf_op_ready`` can be high again from the cycle in which ``bist_done`` is set.

The unit reaches idle only when all accepted stores have their data and all load beats have been
taken, so a BIST stays pending while the VRF holds ``rf_ld_ready`` low or owes store data. At the end
of the BIST the unit's internal state is cleared, and ``rf_ld_data``, ``rf_ld_mask`` and
``rf_ld_last`` keep the values of the last beat before the BIST.

Resets
------

Each reset pin is synchronised in its domain by two flops. The synchronised reset is asserted
after the second edge that samples the pin low, so it acts on the registers at the third edge, and it
ends after the second edge that samples the pin high. The port logic uses only the synchronised
reset, never the pin. In ``test_mode`` the pins drive the resets directly. At power-up, ``vrst_n``
must stay low until ``hrst_n`` has been sampled low by three hclk edges.

vclk reset alone
~~~~~~~~~~~~~~~~

* Everything in the vclk domain is flushed: the operation queue, the address generator, queues and
  windows, both ROB rings, staging and store data buffer, pipelines, the output register and skid
  entry, the operation-order FIFO, the schedule counter, the sticky error bits and the BIST state.
* ``rf_op_ready`` and ``rf_sd_ready`` are low while the synchronised reset is asserted. In the two
  cycles between the fall of ``vrst_n`` and the synchronised reset they still follow the unit, and an
  operation or beat transferred there is flushed by the reset.
* ``rf_ld_valid``, ``bank_req_valid`` and ``rf_st_done`` run on until the synchronised reset acts, so
  a beat transferred or a request sent in those cycles is real. From then until the reset ends they are
  low. ``rf_ld_mask``, ``rf_ld_last`` and ``bank_req_write`` are 0, and ``rf_ld_data``,
  ``bank_req_addr`` and ``bank_req_wdata`` hold.
* Operations accepted before the reset give no further load beats and no ``rf_st_done``. A store cut
  by the reset may have written some of its elements. Responses to reads sent before the reset are
  taken without a check (Bank responses, above).
* The hclk side runs on. ``STATUS`` reads 0 from one vclk and two hclk cycles after the synchronised
  reset is asserted until the reset ends, and then reads ``idle``. ``ERROR`` and ``BIST_FAIL`` read 0.
  A ``BIST_CTRL`` start or an ``ERROR`` clear that reaches the vclk side during the reset is dropped.
* After the synchronised reset ends, ``rf_op_ready`` rises and an operation offered from the first
  cycle after ``vrst_n`` rises is accepted at the first edge with ``rf_op_ready`` high. It runs as on
  an idle unit.

hclk reset alone
~~~~~~~~~~~~~~~~

* The hclk side holds no register state of its own. A BIST start or an ``ERROR`` clear still in its
  request handshake may be dropped. ``STATUS``, ``ERROR`` and ``BIST_FAIL`` are not changed.
* ``ahb_hreadyout`` is low while the synchronised hclk reset is asserted. A transfer whose data phase
  meets a synchronised reset of one cycle is stalled and then performed. If the reset lasts longer,
  the transfer is dropped. A write has no effect and a read returns 0.
* A transfer whose address phase is in the first cycle after ``hrst_n`` rises is held by
  ``ahb_hreadyout`` until the synchronised reset ends, and is then performed. A write there followed
  by a read gives back the written value.
* The vclk side runs on. Operations, bank traffic and a running BIST are not affected.
