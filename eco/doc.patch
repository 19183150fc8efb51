diff -ruN a/doc/integration.rst b/doc/integration.rst
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -44,7 +44,9 @@
      - scan shift at 100 MHz. The hclk side is clocked from ``vclk`` in ``test_mode``.
 
 ``vclk`` and ``hclk`` are asynchronous to each other. Every crossing inside the block is
-synchronised, so chip timing must not relate the two clocks.
+synchronised, so chip timing must not relate the two clocks. The crossing of BIST starts and
+``ERROR`` clears needs the hclk period less 909 ps to exceed the vclk period, so ``hclk`` must not
+run faster than its rated 500 MHz while ``vclk`` runs at its rated 1.1 GHz.
 
 The block contains its vclk tree, which has to balance with the register file and the bank
 controllers on the same chip tree. Its insertion delay must stay at or below 380 ps and its skew at
@@ -100,7 +102,7 @@
      - ``ahb_hreadyout`` is low while the synchronised reset is asserted. A transfer whose data phase
        meets a reset longer than one cycle is dropped (a write has no effect and a read returns 0).
        A BIST start or ``ERROR`` clear still crossing may be lost. ``STATUS`` and ``ERROR`` keep
-       their values, and traffic on the VRF and bank ports runs on.
+       their values, ``ERROR.bank`` included, and traffic on the VRF and bank ports runs on.
 
 Note that holding ``ahb_hreadyout`` low during the block's hclk reset departs from the AHB-Lite
 rule that a slave drives it high in reset. It stalls a transfer whose address phase falls in the
@@ -173,14 +175,16 @@
 whatever ``bank_rsp_valid`` says. It only compares ``bank_rsp_valid`` with its schedule of reads and sets
 the sticky bits of the ``ERROR`` register on a mismatch, so a controller with another latency
 returns wrong load data and shows up in ``ERROR``. Firmware should read ``ERROR`` after bring-up.
+From ``ID`` revision 0x02 on, ``ERROR.bank`` (bits [11:8]) names the bank whose check failed first in
+the current record, so the controller at fault can be found from one read.
 
 AHB slave
 ---------
 
 The slave answers with zero wait states, and ``ahb_hresp`` is always OKAY. Only word accesses are
 defined, and ``ahb_hsize`` is not decoded. Unmapped addresses read 0 and ignore writes. A write of 1
-to an ``ERROR`` bit crosses to vclk through a handshake, so firmware that polls the bit after
-clearing it can see the old value for 4 to 5 hclk cycles.
+to an ``ERROR`` bit crosses to vclk through a request synchroniser, so firmware that polls the bit
+after clearing it can see the old value for 4 to 5 hclk cycles.
 
 Memory BIST
 -----------
diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -306,6 +306,9 @@
 * ``bank_rsp_valid[b]`` high with no read request to bank ``b`` eight cycles earlier sets
   ``ERROR.rsp_unexpected``.
 
+The bank of the first of these errors since both ``ERROR`` bits were last 0 is kept in ``ERROR.bank``
+(Register map, below).
+
 For 10 cycles (``BANK_LATENCY + 2``) after the synchronised vclk reset ends, ``bank_rsp_valid`` is not
 checked, because responses to reads sent before the reset can still arrive.
 
@@ -392,8 +395,8 @@
    * - 0x000
      - ``ID``
      - RO
-     - 0x5341_5501
-     - identification
+     - 0x5341_5503
+     - identification, [7:0] revision (0x02 adds ``ERROR.bank``, 0x03 drops the request handshake)
    * - 0x004
      - ``CONFIG``
      - RO
@@ -409,7 +412,7 @@
      - ``ERROR``
      - RW1C
      - 0x0000_0000
-     - [0] ``rsp_missing``, [1] ``rsp_unexpected``, [31:2] 0
+     - [0] ``rsp_missing``, [1] ``rsp_unexpected``, [7:2] 0, [11:8] ``bank``, [31:12] 0
    * - 0x010
      - ``BIST_CTRL``
      - WO
@@ -423,28 +426,52 @@
 
 * ``CONFIG`` is a constant. Its value is given for ``WINDOW_DEPTH`` = 8.
 * ``STATUS``, ``ERROR`` and ``BIST_FAIL`` are held in the vclk domain and read through two-flop
-  synchronisers. A change shows after one vclk and two hclk cycles.
+  synchronisers. A change of ``STATUS`` or ``BIST_FAIL`` shows after one vclk and two hclk cycles.
+  The first error of an ``ERROR`` record shows two vclk and two hclk cycles after its response
+  cycle, and a further error while a bit is set shows after one vclk and two hclk cycles.
 * The unit is idle from the cycle after the last ``rf_st_done`` pulse or last load-beat transfer, and not
   idle from the cycle after an operation is accepted.
 * ``STATUS`` reads 0, ``idle`` included, while the vclk side is in reset. Its reset column is the value
   read once the vclk side is out of reset and idle.
 * The ``ERROR`` bits are sticky. They are cleared by the vclk reset and by writing 1 to the bit. The
-  clear crosses to vclk through a request handshake, so a read straight after the write can still
-  show the old bit for 4 to 5 hclk cycles. An error detected in the vclk cycle of the clear leaves
-  the bit set. ``ERROR`` reads 0 after a vclk reset and is not changed by an hclk reset.
+  clear crosses to vclk through a request synchroniser, so a read straight after the write can still
+  show the old bit for 4 to 5 hclk cycles.
+* ``ERROR.bank`` is the number of the bank whose check set an error bit first since both bits were
+  last 0 on the vclk side. Where several banks fail in the same vclk cycle, it holds the lowest
+  number. A later error of another bank, or of the other kind, does not change it. The bank holds
+  until both bits are 0 again and reads 0 while they are.
+* A read of ``ERROR`` is coherent, and a set bit is never read with the bank of another record. The bank
+  of a new record is taken one vclk cycle before its bits rise, and after the bits fall it holds for at
+  least one vclk cycle, also through a vclk reset. The synchroniser keeps that cycle of lead because
+  its inputs are timed to 400 ps (Balta-SAU specification, section Clocks, resets and modes).
+* A record ends when both bits are 0 on the vclk side for one cycle, and no read needs to fall in that
+  cycle. A new record can therefore follow a clear without any read returning 0, and a read straight
+  after the clear can show the new record's bank.
 * A write of 1 to ``BIST_CTRL[0]`` is ignored while a start is pending or a BIST runs, and is dropped
   if it reaches the vclk side while that side is in reset.
-* A BIST start or an ``ERROR`` clear written alone takes effect at the third vclk edge after the hclk
-  edge that ends its write's data phase, or one edge later when a synchroniser flop resolves late.
-* A write of 1 to a bit of ``BIST_CTRL`` or ``ERROR`` while an earlier write of 1 to that bit is still
-  in its request handshake takes effect only after that handshake has ended, some 8 to 9 hclk cycles
-  after the write. Such an ``ERROR`` clear also clears the errors detected in those cycles, so
-  firmware should not write ``ERROR`` again within 10 hclk cycles of a write of 1. Such a BIST start
-  is ignored, because the first one is pending or running by then, unless a vclk reset dropped it.
+* A BIST start or an ``ERROR`` clear takes effect at the third vclk edge after the hclk edge that
+  ends its write's data phase, or one edge later when a synchroniser flop resolves late. One written
+  while an earlier one is still crossing takes effect within the same time as one written alone.
 * ``bist_done`` and ``bist_pass`` keep their values until the next start is taken
   (``bist_pending`` rises) or a vclk reset. ``BIST_FAIL`` is valid while ``bist_done`` is 1. The pass
   and fail bits settle two vclk cycles before ``bist_done`` is set.
 
+Where an error and a clear of ``ERROR`` meet on the vclk side, the outcome is as follows.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Case
+     - Outcome
+   * - An error reaches the sticky bits in the vclk cycle in which a clear arrives
+     - The error's bit is set and the bank is kept, even where the clear took every set bit, because
+       the bits were never 0 on the vclk side.
+   * - An error reaches the sticky bits in the cycle after a clear took every set bit
+     - A new record starts with the bank of that error.
+   * - A clear arrives while the bits of a new record wait for their cycle
+     - The clear is ignored, and the bits rise.
+
 Memory BIST
 -----------
 
@@ -494,7 +521,9 @@
   by the reset may have written some of its elements. Responses to reads sent before the reset are
   taken without a check (Bank responses, above).
 * The hclk side runs on. ``STATUS`` reads 0 from one vclk and two hclk cycles after the synchronised
-  reset is asserted until the reset ends, and then reads ``idle``. ``ERROR`` and ``BIST_FAIL`` read 0.
+  reset is asserted until the reset ends, and then reads ``idle``. ``BIST_FAIL`` reads 0, and
+  ``ERROR`` reads 0 with ``bank`` 0. The first error after the reset starts a new record, and bank
+  responses are not checked in the first 10 cycles after it ends (Bank responses, above).
   A ``BIST_CTRL`` start or an ``ERROR`` clear that reaches the vclk side during the reset is dropped.
 * After the synchronised reset ends, ``rf_op_ready`` rises and an operation offered from the first
   cycle after ``vrst_n`` rises is accepted at the first edge with ``rf_op_ready`` high. It runs as on
@@ -503,8 +532,9 @@
 hclk reset alone
 ~~~~~~~~~~~~~~~~
 
-* The hclk side holds no register state of its own. A BIST start or an ``ERROR`` clear still in its
-  request handshake may be dropped. ``STATUS``, ``ERROR`` and ``BIST_FAIL`` are not changed.
+* The hclk side holds no register state of its own. A BIST start or an ``ERROR`` clear still
+  crossing may be dropped. ``STATUS``, ``ERROR`` and ``BIST_FAIL`` are not changed, and
+  ``ERROR`` keeps both its bits and its bank.
 * ``ahb_hreadyout`` is low while the synchronised hclk reset is asserted. A transfer whose data phase
   meets a synchronised reset of one cycle is stalled and then performed. If the reset lasts longer,
   the transfer is dropped. A write has no effect and a read returns 0.
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -59,7 +59,7 @@
    * - Wrappers
      - ``sau_queue_ram``, ``sau_rob_ram``, ``sau_clock_gate``, ``sau_clock_mux``, ``sau_sync``,
        ``sau_request_sync``, ``sau_reset_sync``
-     - SRAM macros, clock gates, test clock mux, synchronisers and handshakes
+     - SRAM macros, clock gates, test clock mux and synchronisers
 
 In the text below, cycle ``c`` is the vclk cycle that ends at edge ``c``. A register loaded "at the
 end of ``c``" shows its new value in cycle ``c+1``.
@@ -473,13 +473,57 @@
 
 *Crossings.* Signals pass between the two domains only through these cells:
 
-* ``sau_request_sync``, a four-phase request and acknowledge handshake, for the BIST start and the
-  ``ERROR`` clear,
+* ``sau_request_sync``, for the BIST start and the ``ERROR`` clear, which sends each request as a
+  one-cycle hclk pulse on the first of two return-to-zero wires per bit, or on the second while the
+  first is still high, and passes each wire through a two-flop synchroniser and an edge detector on
+  vclk,
 * ``sau_sync``, two flops, for the level signals ``STATUS``, ``ERROR`` and ``BIST_FAIL``,
 * ``sau_reset_sync``, two plain flops for each reset.
 
+A layout patched from release 1.0.1 loses the acknowledge synchronisers of its request handshake,
+and each one's scan successor takes its scan input.
+
 The crossing paths are bounded by a maximum delay of one vclk period (909 ps) that ignores clock
-latency, with hold not checked across them.
+latency, with hold not checked across them. The inputs of the ``ERROR`` synchroniser are bounded by
+400 ps instead. ``ERROR.bank`` changes one vclk cycle before the error bits rise and at least one
+cycle after they fall, and the hclk side must take each set bit with the bank of its own record.
+With 60 ps of vclk skew, a bound of 400 ps leaves 449 ps of that cycle at the synchroniser. A level
+on a request wire lasts one hclk period, and what is left of it after the 909 ps bound must outlast a
+vclk period so that vclk samples it. The rated clocks leave 1,091 ps against 909 ps.
+
+*Error record.* The response check compares ``bank_rsp_valid`` with the schedule of reads in every
+cycle and also registers the lowest bank that differs (``err_bank``). The top keeps the record in
+vclk flops:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 10 68
+
+   * - Register
+     - Bits
+     - Use
+   * - ``error_sticky``
+     - 2
+     - the shown bits, ``rsp_missing`` and ``rsp_unexpected``
+   * - ``error_new``
+     - 2
+     - bits of a new record, held for one cycle
+   * - ``error_bank``
+     - 4
+     - bank of the record
+   * - ``err_bank``
+     - 4
+     - lowest failing bank of the cycle, in ``sau_return_path``
+
+While ``error_sticky`` is not 0, new errors are ORed in and a clear removes its bits. An error in the
+cycle of a clear therefore keeps its bit and the record's bank. When ``error_sticky`` is 0 and an
+error is found, ``error_bank`` loads and the bits wait in ``error_new`` for one cycle before they
+rise. A clear that arrives in that cycle is ignored. The bank changes only at an edge where the
+sticky bits are 0 before and after, at least one cycle after they fell. The vclk reset clears
+``error_sticky`` and ``error_new`` at once and ``error_bank`` at the next reset edge, so the bank also
+outlasts the bits at a reset. The register block gates the bank with the OR of the two bits, so it
+reads 0 while both are 0. ``ERROR.bank`` adds 18 flops, the ten of ``error_new``, ``error_bank`` and
+``err_bank`` and eight synchroniser flops.
 
 *Test clock mux.* In ``test_mode`` the hclk domain is clocked from vclk. The mux is built from kit
 cells (an inverter and an AO22) instantiated in ``sau_clock_mux``, so that case analysis on
@@ -748,11 +792,13 @@
      - ``rf_ld_ready`` and ``rf_sd_valid`` stalls, ``STATUS.idle`` while the last beats of loads wait on
        ``rf_ld``, and rows held in the ROB leaving one a cycle once ``rf_ld_ready`` rises
    * - ``vreset``, ``hreset``
-     - resets of one domain during traffic and around AHB transfers, and in ``vreset`` the reuse of every
-       load-ring row after a reset that met a full ring, and a one-cycle reset in test mode in the cycle that
-       writes a load return into the ROB
+     - resets of one domain during traffic and around AHB transfers, ``ERROR`` across each reset, and in
+       ``vreset`` the reuse of every load-ring row after a reset that met a full ring, and a one-cycle reset
+       in test mode in the cycle that writes a load return into the ROB
    * - ``bank_error``
-     - missing and unexpected bank responses, ``ERROR`` and its clear
+     - missing and unexpected bank responses, ``ERROR`` and its clear, ``ERROR.bank`` for single
+       banks, several banks in one cycle and later errors, and errors timed around the arrival of a
+       clear
    * - ``bist``
      - a BIST started during loads, with an operation offered as the start becomes pending, a second
        start right after the first ends, and two starts written around the end of a vclk reset, which
