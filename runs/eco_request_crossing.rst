ECO: request crossing without a return phase
============================================

Release 1.2 adds a second change to the ECO of release 1.0.1. The BIST start and each ``ERROR`` clear
crossed from hclk to vclk through a four-phase handshake, one channel per bit. A request written while
an earlier one of the same bit was still in its handshake waited in ``waiting`` until the whole round
trip had ended, some 8 to 9 hclk cycles after its write. An ``ERROR`` clear then acted a handshake late
and also removed an error detected in between, with no write after it. Releases 1.0.1 and 1.1.1 keep
that fault, and the released interface states it.

Fix
---

``sau_request_sync`` in ``eco/rtl.patch`` sends each request as a pulse of one hclk cycle on one of
two return-to-zero wires: on ``request`` where it is low, else on ``waiting``. Each wire passes a
two-flop synchroniser and an edge detector on vclk, and the two edges are ORed into the target pulse.
A wire is high for one cycle and low for at least one, so each of its levels lasts one hclk period at
the source. After the crossing's 909 ps bound at least 1,091 ps of it reach the first stage at the
rated clocks, more than the 909 ps vclk period, and every request is sampled. Every request now acts
at the third vclk edge after the hclk edge that ends its write's data phase, or at the fourth, also
directly behind another one. An hclk reset only lowers the wires, so it can drop a request still
crossing but never raise one. A toggle crossing would need one flop fewer, but a reset of its toggle
flop raises a false request whenever an odd number of requests has crossed. ``ID`` reads revision 03.

Patch generator and ECO stage
-----------------------------

The ECO stage copies the changed logic of the patched netlist into the released routed database
(``eco_error_bank.rst``). The new crossing found four weaknesses of it. Each row below is a ``make
eco`` of the same RTL. Setup is at SS and hold at FF, from the stage's own timer.

.. list-table::
   :header-rows: 1

   * - Patch generator and stage
     - Patch
     - Result
   * - whole cones copied up to the registers (commit a3b5be7)
     - 70 endpoints, 757 cells
     - stopped: an inverter between two nets of over 20 loads met no placed cell. The change of the
       BIST start made all 24 fail registers and the BIST state changed endpoints, and their cones
       reach every RAM compare
   * - released gates read where their random words match, and a cell that meets only wide nets placed
       at their mean
     - 70 endpoints, 193 cells
     - setup -377.3 ps, hold -10.1 ps: the new start net ran unbuffered to the 24 fail registers
   * - cut nets: a new net that does what a released gate did while the new registers hold 0 takes that
       gate's place (5fdc053)
     - 41 endpoints, 160 cells
     - setup -388.2 ps: a released NAND of the ``BIST_CTRL`` write decode fed the second wire's
       synchroniser. The decode is 0 in nearly every random pattern, so its word matched the wire's
   * - a match must read the same registers, macros and ports (92f261e)
     - 43 endpoints, 168 cells
     - setup -2.8 ps and hold -1.7 ps. Sign-off's slack check on this layout gave setup +7.2 ps at SS
       into ``u_error_sync.stage1[5]`` and shift hold -1.7 ps at FF and -0.9 ps at SS into the scan
       inputs of ``request_seen_last`` and ``g_bank[12].turn``
   * - repair on the extracted routes with 10 ps of setup and 5 ps of hold in hand, and a buffer before
       each scan input within 3 ps of a shift hold miss (c37f12d)
     - the same
     - setup +16.3 ps, hold +5.1 ps, but the ECO netlist was not equivalent to the patched RTL: the six
       acknowledge flops, left in place, had no partner
   * - the released registers that the patched netlist drops are removed, and their scan successors
       take their scan inputs; a match proved over every input value for up to 12 inputs, and for wider
       cones by equal structure (8001e1f to fbb01f4)
     - 43 endpoints, 270 cells
     - setup -514.2 ps, as the BIST state's cone was copied whole, and still not equivalent at
       ``ahb_hrdata[1]``, ``[8]``, ``[10]`` and ``[11]``
   * - matches read from the routed layout's own netlist (its DEF), proved for up to 12 inputs; the repair
       also opens released nets over a slew limit (83fb25e)
     - 43 endpoints, 156 cells, 56 released gates read, 2 cut nets, 6 registers removed
     - setup +6.0 ps, hold +2.9 ps, no slew or load miss; the ECO netlist is proved equal to the
       patched RTL

The last two rows found the cause of the inequivalence. The patch had read gates by their names in the
synthesized netlist, but the flow had turned ``_095159_``, an inverter of ``phase_word[0]``, into the
second half of an inverter pair, so in the layout it gives the opposite value. The patch generator now
reads the routed layout from ``build/balta_sau/eco.def`` and judges every released gate there. Wider
cones than 12 inputs still match on their random words and their inputs alone, and the equivalence
check of the ECO netlist is their proof.

The patch of 83fb25e, in words:

- 27 new flops: the four ``err_bank`` flops of the return path, ``error_new`` (2), ``error_bank`` (4),
  the four new bits of the ``ERROR`` synchroniser's two stages (8), and for each of the three request
  channels the second wire's synchroniser and edge flop (9).
- Two released nets get a new driver: the enable of the BIST clock gate and a term of the BIST state
  logic, both of which read the BIST start. The BIST's fail and state logic stays as released, and
  three state endpoints take new cones.
- The six acknowledge flops go, and their scan successors take their scan inputs. The chains are 1,160
  and 1,161 flops long after the ECO.
- Scan inputs within 3 ps of a hold miss in shift mode get a buffer: ``request_seen_last``,
  ``waiting_seen_last`` and the first stage of the vclk reset synchroniser in the run of 83fb25e. New
  flops on the small clock leaves 71 and 72 delay those leaves' other sinks.

Sign-off's ``slack`` check on this ECO layout (``--only``, before the release run) passed with the worst
hold at +2.3 ps in shift mode at FF.

What was not done
-----------------

- The ECO's own goals, 150 cells added and 400 nets rerouted, are missed, as for release 1.1.1
  (``signoff/pending``).
- Wider matches rest on the equivalence check of the whole ECO netlist and not on a proof of their own.
- The toggle crossing was judged on its reset alone and was not simulated.
