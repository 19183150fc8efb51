Bit order of BIST_FAIL
======================

Until now the only faulty-RAM run made every RAM model fail at once and expected ``BIST_FAIL`` =
0x00ff_ffff, so a design with two fail bits exchanged would have passed. We gave the RAM models a way
to fail chosen instances and made the bench's ``bist`` run fault a different subset of the 24 RAMs
in each of five BISTs. All runs below are of commit b0ccda2 on the RTL of e41c87d.

Fault selection
---------------

The models take ``+ram_fault_at=FRAGMENT:BASE,...`` beside ``+ram_fault_ns``. An instance whose path
(``%m``) contains a fragment takes the index BASE plus the number in the last brackets of its path.
The bench gives ``u_queue_ram:0,u_rob:16``, so the queue RAM of bank ``b`` has index ``b`` and
reorder RAM ``k`` has index 16 + ``k``, which are the bit positions that the specification gives.

The netlists keep each macro as one flattened instance with an escaped name
(``\u_bank_array.g_bank[3].u_slice.u_queue_ram.u_macro``). We printed ``%m`` of such an instance in a
small scratch hierarchy, and both the simulator and Verilator give the same text as for the RTL's
generate blocks, without the escape. The fragments and indices therefore hold on every level.

From ``+ram_fault_ns`` on, time is cut into steps of ``+ram_fault_step_ns``. A chosen RAM is faulty
in step ``j`` if bit ``j`` of its index plus one is set, and reads correctly after its highest set
bit. The codes 1 to 24 are distinct and none is all ones in five bits, so each fail bit is seen set
by its own RAM and clear at least once. Without ``+ram_fault_at`` the models are unchanged, and a
malformed entry or a missing step stops the run at time 0 (``$fatal``).

The bench line ``+test=bist +ram_fault_ns=10000`` became
``+test=bist +ram_fault_ns=10000 +ram_fault_step_ns=2000 +ram_fault_at=u_queue_ram:0,u_rob:16``,
since the bench already holds twelve runs. ``make netlist_sim`` still runs the old all-RAM fault.

====  ================  ==========================================  ===============
Step  Window (ns)       Faulty RAMs                                 ``BIST_FAIL``
====  ================  ==========================================  ===============
0     10,000 to 12,000  banks 0, 2, 4 ... 14, reorder 0, 2, 4, 6    0x0055_5555
1     12,000 to 14,000  banks 1, 2, 5, 6, 9, 10, 13, 14,            0x0066_6666
                        reorder 1, 2, 5, 6
2     14,000 to 16,000  banks 3 to 6 and 11 to 14, reorder 3 to 6   0x0078_7878
3     16,000 to 18,000  banks 7 to 14, reorder 7                    0x0080_7f80
4     18,000 to 20,000  bank 15, reorder 0 to 7                     0x00ff_8000
====  ================  ==========================================  ===============

The bench starts each BIST four vclk cycles into its step, fails a step whose BIST is done after the
step ends, and compares the whole register. It prints one line a step.

Results
-------

===============================================  ===========  ======  ================================
Run                                              Simulator    Result  Wall time
===============================================  ===========  ======  ================================
``make bench``, all twelve runs                  simulator    pass    11.2 s (12.5 s before)
``make bench_verilator``, build and runs         Verilator    pass    82.3 s (82.9 s before)
the twelve runs alone, five paired repeats       Verilator    pass    4.9 to 5.9 s (4.6 to 6.3 s)
the ``bist`` run alone, three repeats            Verilator    pass    0.82 to 0.87 s (0.36 to 0.53 s)
routed netlist, ``scripts/netlist_sim.sh``       simulator    pass    6 s
synthesized netlist, ``scripts/netlist_sim.sh``  simulator    pass    5 s
routed netlist, built by hand                    Verilator    pass    3.2 s (build 9 min 46 s)
===============================================  ===========  ======  ================================

"Before" is the branch's base, commit 2dea8b6, timed on the same machine while other jobs ran, so the spread
of the twelve runs is load and not the change. Only the ``bist`` run grows, by 10 us of simulated
time, and the Verilator total stays far below the 40 s budget.

The netlists are ``final.v`` and ``synth.v`` of the release 1.0 layout (layout 4, commit 9ed39a6).
``netlist_sim.sh`` took ``'^RAM fault step 4: '`` as its expected line. The Verilator build of
``final.v`` used the cell models that ``netlist_sim.sh`` wrote and peaked at 2.1 GB.

Lines of the routed netlist run in the simulator (``gatelevel/bist_order_final/sim.log``)::

   checks ended at 6198.926 ns, RAM fault at 10000 ns
   RAM fault step 0: BIST done seen at 10607.731 ns, BIST_FAIL expected 0x00555555
   RAM fault step 1: BIST done seen at 12607.731 ns, BIST_FAIL expected 0x00666666
   RAM fault step 2: BIST done seen at 14607.731 ns, BIST_FAIL expected 0x00787878
   RAM fault step 3: BIST done seen at 16603.731 ns, BIST_FAIL expected 0x00807f80
   RAM fault step 4: BIST done seen at 18603.731 ns, BIST_FAIL expected 0x00ff8000
   operations 604, bank requests 3325, vclk cycles 20475
   BENCH PASS

The RTL runs in both simulators and the Verilator run of ``final.v`` print the same step lines.
Each BIST is done about 605 ns into its 2,000 ns step at the vclk period of 0.909 ns.

Checks seen to fail
-------------------

We exchanged the fail bits of the queue RAMs of banks 4 and 5 at the BIST's input in a scratch copy
of ``rtl/balta_sau.sv`` outside the repository. The coded run fails in both simulators with the
same lines::

   ERROR at 10615.731 ns, vclk edge 11678: register 0x014 reads 0x00555565, expected 0x00555555 under mask 0xffffffff
   ERROR at 12615.731 ns, vclk edge 13879: register 0x014 reads 0x00666656, expected 0x00666666 under mask 0xffffffff
   BENCH FAIL: 2 errors in run bist

The old run, ``+test=bist +ram_fault_ns=10000``, passes on the same scratch RTL in both simulators.

On the routed netlist, ``u_queue_ram:1,u_rob:16`` moves every queue RAM one index up. The run fails
all five steps in both simulators, and ``netlist_sim.sh`` reports it::

   ERROR at 10615.731 ns, vclk edge 11678: register 0x014 reads 0x0055aaaa, expected 0x00555555 under mask 0xffffffff
   BENCH FAIL: 5 errors in run bist
   NETLIST SIM FAIL: +test=bist +ram_fault_ns=10000 +ram_fault_step_ns=2000 +ram_fault_at=u_queue_ram:1,u_rob:16 +period_ns=0.909 on build/balta_sau/final.v: exit status 0 after 6 s, last line 'BENCH FAIL: 5 errors in run bist' (log build/balta_sau/gatelevel/bist_order_final_bad/sim.log)

The netlist's path in the last line is shortened to the build folder of the run that made it.

On the RTL in the simulator, a fragment that matches nothing (``u_robx:16``) leaves the reorder bits
clear and fails all five steps. An entry without a base (``u_queue_ram,u_rob:16``) and a missing
``+ram_fault_step_ns`` each stop the run at time 0::

   FATAL: tb/models/fakeregfile_64x64.v:44: balta_sau_tb.dut.u_front.u_rob.g_bank[0].u_ram.u_macro.fault_index: +ram_fault_at entry 'u_queue_ram' is not FRAGMENT:BASE
   FATAL: tb/models/fakeregfile_64x64.v:66: balta_sau_tb.dut.u_front.u_rob.g_bank[0].u_ram.u_macro: +ram_fault_at needs +ram_fault_step_ns above 0

Not covered
-----------

- The synthesized netlist was not built in Verilator, and sign-off's gate-level simulation, with its
  random starts, has not run the new line yet.
- Each fault is still bit 0 of row 0. This run checks where a failing RAM is reported, not which
  faults the march finds.
- The step of 2,000 ns holds at the bench's vclk period. A much slower vclk would let a BIST run past
  its step, which the bench reports as an error rather than a pass.
