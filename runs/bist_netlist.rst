Memory BIST on the routed netlist
=================================

We ran the testbench's ``bist`` test on the routed netlist of layout 2 (RTL 45c2ed9, flow c802005,
``build/balta_sau/final.v``) with ``make netlist_sim``, once as the pass run and once as the fault
run. Both are zero-delay simulations of the netlist with the kit's cell models and the behavioural
models of the two RAMs, at a vclk period of 0.909 ns, and each took 6 s in the simulator.

Runs
----

=========  ====================================  ===========================  =========================================
Run        Plusargs                              Folder under ``gatelevel``   Expected result, checked
=========  ====================================  ===========================  =========================================
pass       ``+test=bist``                        ``bist_pass``                every BIST start over AHB ends with pass
                                                                              set and ``BIST_FAIL`` = 0
fault      ``+test=bist +ram_fault_ns=10000``    ``bist_fault``               as the pass run, then after 10 us a
                                                                              further BIST reads ``BIST_FAIL`` =
                                                                              0x00ff_ffff (all 24 RAMs) and pass clear
=========  ====================================  ===========================  =========================================

The testbench makes the register reads and compares them. It starts the first BIST while a load
waits on ``rf_ld_ready``, checks that no operation is accepted and no bank request leaves while the
BIST runs, then repeats the start against a stream of short operations, back to back, and while
pending and running. With ``+ram_fault_ns`` every RAM model reads bit 0 of row 0 inverted from that
time on, so the last BIST must flag all 24 RAMs. ``netlist_sim.sh`` passes a run only when the
testbench's last line is ``BENCH PASS`` and the log holds the line of its BIST part (``BIST pending
seen at edge`` for the pass run, ``RAM fault at 10000 ns`` for the fault run), so a fault run that
never reaches its faulty BIST fails.

Results
-------

=========  =======  ===========  =================================================
Run        Result   vclk cycles  BIST readback
=========  =======  ===========  =================================================
pass       pass     6,819        pass set, ``BIST_FAIL`` = 0, in every start
fault      pass     11,678       as above, then ``BIST_FAIL`` = 0x00ff_ffff
=========  =======  ===========  =================================================

Log lines (``gatelevel/bist_pass/sim.log``, then ``gatelevel/bist_fault/sim.log``)::

   BIST pending seen at edge 88, running at 136, done at 783, next accept at 776
   no +ram_fault_ns, BIST with faulty RAMs left out
   operations 604, bank requests 3325, vclk cycles 6819
   BENCH PASS

   BIST pending seen at edge 88, running at 136, done at 783, next accept at 776
   checks ended at 6198.926 ns, RAM fault at 10000 ns
   operations 604, bank requests 3325, vclk cycles 11678
   BENCH PASS

BIST length
-----------

A BIST takes 647 vclk cycles from leaving pending to done. The March C- sequence makes ten
accesses to each of the 64 rows of the BIST address space (w0; r0, w1; r1, w0; r0, w1 down; r1, w0
down; r0), one a cycle, which is 640 cycles. Six drain cycles for the last compares and one cycle to
flush the pointers follow. The queue RAMs have 32 rows, so they sit out the upper half of the
address space. Before that, a start stays pending until the unit is idle, 48 cycles in the first
start of this run.

The pass run measures the same length: the testbench's status polling saw running at vclk edge 136
and done at edge 783, which is 647 cycles. Each poll is one AHB read, about 4 vclk cycles, so the
measurement holds to that resolution. At 0.909 ns the BIST takes 588 ns, plus the two-flop crossing
of done to hclk before a read can see it.

To time the march itself, we ran the pass run once more on the routed netlist with the power
window recorder (``tests/power_window_tb.sv``, activity from 60 to 760 ns) and counted the enables
at the RAM pins with a one-off script that is not kept. From the first BIST access, every reorder
RAM has an access in each of 640 consecutive vclk cycles, and every queue RAM has 320 accesses, the
last in the 608th cycle, because its 32 rows end at the middle of the address space.

Checks seen to fail
-------------------

Both checks of ``netlist_sim.sh`` were run once on a bad input, on the same netlist:

- The pass run with the RAM fault from 100 ns, so that the first BIST meets faulty RAMs, fails::

     ERROR at 711.731 ns, vclk edge 783: BIST done without pass
     ERROR at 715.731 ns, vclk edge 787: register 0x014 reads 0x00ffffff, expected 0x00000000 under mask 0xffffffff
     NETLIST SIM FAIL: +test=bist +ram_fault_ns=100 +period_ns=0.909 on build/balta_sau/final.v: exit status 0 after 6 s, last line 'BENCH FAIL: run bist stopped'

  This run also shows the routed netlist reading back all 24 fail bits.
- The fault run's expected line, given to a run without the fault, fails::

     NETLIST SIM FAIL: +test=bist +period_ns=0.909 on build/balta_sau/final.v: no line matches '^checks ended at .*, RAM fault at 10000 ns$'

Not covered
-----------

- The runs have no cell or wire delays, so they show function only. Timing of the BIST mode is
  covered by the sign-off timer with the BIST constraints.
- The injected fault is one inverted bit at row 0 in every RAM at once. A fault in one RAM alone,
  or at another row, was simulated neither on the RTL nor on the netlist, so the order of the 24
  fail bits in ``BIST_FAIL`` is not checked by simulation. The routed netlist is proved equal to
  the RTL, so an error there would lie in the RTL.
