Scan-enable proof for the hold false path on the scan inputs
=============================================================

In run *closure* the sign-off's exceptions check asked for the project's proof or assertion of the
false hold path from hclk to the SI pins of vclk scan flops (``constraints/crossings.sdc``, line 39
at that commit, line 40 now). The argument is structural. An SDFH flop takes SI only while its SE
pin is 1. If every SE pin follows port ``scan_en`` through non-inverting buffers, and the func and
bist modes hold ``scan_en`` at 0 by case analysis, no SI pin is observed in those modes and a hold
check there guards no state. The shift mode sets ``scan_en`` to 1, does not read the crossings file
and times the shift with its own hold checks.

``scripts/scan_enable_proof.py`` checks this on a netlist. It takes pin directions from the kit's
LEF files and traces the SE pin of every SDFH flop back, driver by driver, until it reaches a port.
It fails, naming the flop, on any of the following:

- a driver that is not a BUFx or HBxp67 buffer with exactly the pins A and Y;
- a net with no driver or with more than one;
- an unconnected SE pin, a constant, or a loop of buffers;
- any port other than ``scan_en``.

It also fails unless ``func.sdc`` and ``bist.sdc`` both read ``crossings.sdc`` and hold
``scan_en`` at 0, unless every other mode that reads ``crossings.sdc`` does the same, and unless
the false path line is still in ``crossings.sdc``. Text of the netlist that it cannot parse, an
unknown master or pin, and any crash end in ``SCAN ENABLE PROOF FAIL: could not run``.

Pass on layout 4
----------------

The script ran at commit cc91a14 on ``build/balta_sau/final.v``, the routed netlist of layout 4 from
run *closure* (sha256 ``bb05668e5e9faed7...``), through ``make scan_enable_proof``:

.. code-block:: text

   netlist build/balta_sau/final.v: 108870 instances, 18540 scan flops, 18540 SI pins connected
   scan_en tree seen from the SE pins: 1410 buffers, 1411 nets
   buffers between scan_en and SE: 5: 18540 flops
   buffer masters on the way: BUFx4_ASAP7_75t_R, BUFx8_ASAP7_75t_R
   false path at constraints/crossings.sdc:40
   constraints/bist.sdc: set_case_analysis 0 [get_ports scan_en]
   constraints/func.sdc: set_case_analysis 0 [get_ports scan_en]
   SCAN ENABLE PROOF PASS: 18540 scan flops, SE of each from scan_en through buffers only; func and bist hold scan_en at 0

Every SE pin sits five buffers below the port, and the 1,410 buffers agree with the tree of the
flow's ``final_scan_enable.rpt`` (1,410 buffers). The scan flops match the 18,540 flops of
``scan_chains.txt``. The run took 6.6 s. The same target, run through the sign-off's status rule
into a scratch check folder, took 4 s and ``scripts/signoff_table.py`` judged its row PASS.

Bad inputs
----------

Each bad input is a copy in ``build/bad`` of ``final.v`` or of ``constraints/``, with one edit. The
flop edited is ``error_sticky[0]$_DFF_P_``, whose SE was on ``scan_en_0_375``.

.. list-table::
   :header-rows: 1

   * - Input
     - Result line
     - Exit
   * - SE behind a new ``INVx1`` from ``scan_en_0_375``
     - ``1 of 18540 scan flops have SE off scan_en's buffers, first error_sticky[0]$_DFF_P_/SE: net
       scan_en_inverted driven by scan_en_inverter (INVx1_ASAP7_75t_R)``
     - 1
   * - SE on port ``test_mode``
     - ``... error_sticky[0]$_DFF_P_/SE: reaches port test_mode``
     - 1
   * - a second buffer driving ``scan_en_0_375``, from ``test_mode``
     - ``16 of 18540 scan flops ... net scan_en_0_375 has 2 drivers``
     - 1
   * - netlist cut at 8,000,000 bytes
     - ``could not run: unparsed text at the end: 'AO32x1_ASAP7_75t_L _148161_ (.A1(net21137), ...``
     - 1
   * - ``bist.sdc`` without its case analysis on ``scan_en``
     - ``build/bad/constraints/bist.sdc sources crossings.sdc but does not hold scan_en at 0 by
       set_case_analysis``
     - 1
   * - ``crossings.sdc`` without the false path line
     - ``no line 'set_false_path -hold -from [get_clocks hclk] -to $vclk_scan_inputs' in
       build/bad/constraints_no_path/crossings.sdc``
     - 1

Every result line begins with ``SCAN ENABLE PROOF FAIL:``. The status rule, run on the inverter copy
(``FINAL_NETLIST=build/bad/final_se_inverted.v``), exited 2 through make, and the table judged the
row FAIL on that line. The logs are in ``build/proof_logs``, with the two status-rule runs in
``checks`` and ``checks_bad``.

Not checked
-----------

- We did not count which SI pins belong to vclk flops that follow an hclk flop in a chain, since
  that needs the clock of each flop through the clock gates and the clock mux. The proof covers all
  18,540 SI pins, which include them.
- The tree's report counts 18,769 loads, which are the 18,540 scan flops and the SE pins of the
  229 clock gates (ICGx) in ``final.v``. The clock gates' pins are not traced here.
- Buffers are recognised by master name and pins. The script does not read the cell function from
  the Liberty files.
- Only the comment above the false path changed in ``crossings.sdc``. The constraint files are part
  of the stage hashes, so the next ``make final`` redoes the layout from synthesis.
- The sign-off was not run again, so its exceptions note was not seen after this change.
