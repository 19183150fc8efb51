Balta-SAU interface
===================

Balta-SAU has four groups of ports: the links to the vector register file (VRF) on the west edge,
sixteen bank ports on the east edge, an AHB-Lite slave and the test ports on the south edge. The VRF
and bank ports run on vclk and the AHB slave on hclk. The two clocks are asynchronous.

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

* while ``vrst_n`` is low or the synchronised vclk reset is still asserted,
* while a BIST start is pending or a BIST runs,
* while the two-entry operation queue or the operation-order FIFO is full.

Store data
~~~~~~~~~~

A store of ``n`` elements takes ``ceil(n/8)`` beats on ``rf_sd``, in store order. Beat ``k`` carries
elements ``8k`` to ``8k+7``, element ``8k+l`` in lane ``l``. Lanes past the end of the store in its
last beat are ignored. A beat can be accepted at the earliest one edge after its store. ``rf_sd_ready`` is high only
while an accepted store still owes beats and the two-beat store data buffer has room. It is low while
``vrst_n`` is low or the synchronised vclk reset is asserted, and while a BIST runs. While a BIST start
is pending, beats of stores already accepted are still taken.

Load data
~~~~~~~~~

Loads return beats in operation order, ``ceil(n/8)`` beats for a load of ``n`` elements. Beat ``k``
of the oldest load carries elements ``8k`` to ``8k+7``, element ``8k+l`` in lane ``l``.
``rf_ld_mask`` is ``(1 << m) - 1`` for a beat of ``m`` elements, and lanes outside it carry no defined
data. ``rf_ld_last`` is 1 on the last beat of each load.

While ``rf_ld_valid`` is high and ``rf_ld_ready`` low, ``rf_ld_valid``, ``rf_ld_data``, ``rf_ld_mask``
and ``rf_ld_last`` hold. While ``rf_ld_valid`` is low the other three keep their last values.

Store completion
~~~~~~~~~~~~~~~~

``rf_st_done`` is high for one cycle for each store, in a cycle after the one in which the store's
last bank request was on the port. Consecutive stores can complete in consecutive cycles, and each
cycle with ``rf_st_done`` high counts one store. Taken together, the transfers of the last beats of
loads and the ``rf_st_done`` pulses of stores come in operation order.

Bank requests
~~~~~~~~~~~~~

Element ``i`` of an operation makes exactly one request, to bank ``A(i)[3:0]`` at row address
``A(i)[38:4]``, with ``bank_req_write`` set for a store and the element's data on ``bank_req_wdata``.
The element address ``A(i)`` is defined in the Balta-SAU specification, section Operation.

* A bank receives at most one request in any two consecutive cycles.
* ``bank_req_write``, ``bank_req_addr`` and ``bank_req_wdata`` of bank ``b`` are valid with
  ``bank_req_valid[b]`` and hold their previous values while it is low.
* ``bank_req_wdata`` of bank ``b`` also holds its previous value for a read request.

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

The slave has zero wait states and always answers OKAY. A transfer is taken when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high at the edge that ends its address phase. Write data is
taken and read data driven in the following data phase. Only word accesses (``ahb_hsize`` = 2,
``ahb_haddr[1:0]`` = 0) are defined. ``ahb_hreadyout`` is high except while the synchronised hclk
reset is asserted (Resets, below). The address-phase register has no reset and loads at each edge
where ``ahb_hready`` is high.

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
       takes the data from the staging register. Only throughput is affected.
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
     - 0x0002_0810
     - [7:0] ``WINDOW_DEPTH``, [11:8] ``BANK_LATENCY`` (8), [19:12] queue depth (32), [31:20] 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0001
     - [0] ``idle``, [1] ``bist_pending``, [2] ``bist_running``, [3] ``bist_done``, [4] ``bist_pass``,
       [31:5] 0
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

* ``CONFIG`` shows the reset value for ``WINDOW_DEPTH`` = 16.
* ``STATUS`` is synchronised from vclk. Its reset column is the value read once the vclk side is out of
  reset and idle.
* The ``ERROR`` bits are sticky. Writing 1 to a bit clears it. An error detected in the cycle of a
  clear may leave the bit set or clear.
* ``bist_done`` and ``bist_pass`` keep their values until the next BIST begins or a vclk reset, and
  ``BIST_FAIL`` is valid while ``bist_done`` is 1.

Memory BIST
-----------

A BIST runs in four steps, as seen at the ports:

#. A write of 1 to ``BIST_CTRL[0]`` sends a start request to the vclk side.
#. The start becomes pending and ``STATUS.bist_pending`` is set. From the next cycle ``rf_op_ready``
   is low. An operation transferred at the edge where the start becomes pending is accepted and
   completes before the BIST begins. Operations already accepted complete normally, their store data
   is still taken and their load data returned.
#. When the unit is idle the BIST begins and ``STATUS.bist_running`` is set. While it runs,
   ``rf_op_ready``, ``rf_sd_ready``, ``rf_ld_valid``, ``rf_st_done`` and ``bank_req_valid`` are low.
   A ``bank_rsp_valid`` in this time sets ``ERROR.rsp_unexpected``.
#. When the BIST ends, ``bist_done`` is set, ``bist_pass`` is set if no fail bit is set, and
   ``BIST_FAIL`` holds one bit per macro. Operations are accepted again from the next cycle.

The unit reaches idle only when all accepted stores have their data and all load beats have been
taken, so a BIST stays pending while the VRF holds ``rf_ld_ready`` low or owes store data. A start
request that reaches the vclk side while it is in reset is dropped. The effect of a write to
``BIST_CTRL`` while a start is pending or a BIST runs is not defined, so software waits for
``bist_done`` before the next start.

Resets
------

Each reset pin is synchronised in its domain by two flops. The synchronised reset is asserted
after the second edge that samples the pin low, so it acts on the registers at the third edge, and it
ends after the second edge that samples the pin high. No port accepts a transfer while the logic
behind it is in reset.

vclk reset alone
~~~~~~~~~~~~~~~~

* Everything in the vclk domain is flushed: the operation queue, the address generator, queues and
  windows, both ROB rings, staging and store data buffer, pipelines, the output register, the
  operation-order FIFO, the schedule counter, the sticky error bits and the BIST state.
* ``rf_op_ready`` and ``rf_sd_ready`` are low from the moment ``vrst_n`` falls until the synchronised
  reset ends.
* ``rf_ld_valid``, ``bank_req_valid`` and ``rf_st_done`` run on until the synchronised reset acts, so
  a beat transferred or a request sent in those cycles is real. From then until the reset ends they are
  low.
* Operations accepted before the reset give no further load beats and no ``rf_st_done``. A store cut
  by the reset may have written some of its elements. Responses to reads sent before the reset are
  taken without a check (Bank responses, above).
* The hclk side runs on. ``ERROR``, ``BIST_FAIL`` and the BIST bits of ``STATUS`` read 0 once the
  cleared values have crossed, and ``STATUS.idle`` reads 1.
* After the synchronised reset ends, ``rf_op_ready`` rises and an operation offered from the first
  cycle after ``vrst_n`` rises is accepted at the first edge with ``rf_op_ready`` high. It runs as on
  an idle unit.

hclk reset alone
~~~~~~~~~~~~~~~~

* The AHB registers return to their reset values and a BIST start request still in the handshake is
  dropped. ``ERROR`` reads 0 afterwards, and an error detected while the hclk logic is in reset may be
  lost.
* ``ahb_hreadyout`` is low while the synchronised hclk reset is asserted. A transfer whose data phase
  falls in that time is stalled.
* The vclk side runs on. Operations, bank traffic and a running BIST are not affected, and
  ``STATUS`` still shows the vclk state after the reset.
* A transfer whose address phase is in the first cycle after ``hrst_n`` rises is held by
  ``ahb_hreadyout`` until the synchronised reset ends, and is then performed. A write there followed
  by a read gives back the written value.
