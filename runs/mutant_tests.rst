Tests for the surviving mutants
===============================

Sign-off's mutant check of the release run left eight survivors. For each of them we found what the
mutant changes at the ports and why no run saw it, and then either added a check that sees it or
worked out that nothing at the ports changes. Every new check sits in an existing run, because
sign-off allows a bench twelve runs and ours has twelve. ``design.json`` is unchanged.

The testbench with the new checks is commit e56d6c9. The runs below are named after what they
checked:

- run *bench before*: both bench targets on commit c3137f2, the bench of the release;
- run *bench after*: both bench targets on commit e56d6c9;
- run *by hand*: the mutants of e56d6c9, applied by hand.

How the mutants were applied
----------------------------

For run *by hand* each mutation was written into a copy of ``rtl/`` under ``build/mutants`` and the
bench was built from it in Verilator with ``--no-assert``, because sign-off runs its mutants without
the RTL's assertions. Each mutant ran all twelve runs. Where the survivor's text fits several places
in the design as Yosys reads it (one term of an unrolled loop, or one write port of a memory), we
built the scratch copy so that a plus-argument picks the place, and ran every place.

The mutants of 5, 9 and 21, the credit term of bank 5 and lane 2, and the clear of row 34 were also
run in the simulator of ``make bench``, which keeps the RTL's assertions and starts from unknown
values. Each failed its run. The row clear fails there even with the bench of the release, at edge
375, because the row keeps unknown marks from power-up that no reset clears. Sign-off's mutant runs
start from zeros.

Results
-------

=========  ======================================  ===================  =====================================
Survivor   Place                                   New check, run       Run *by hand*
=========  ======================================  ===================  =====================================
5          ``sau_drain.sv:205``, ``next_in_rob``   ``backpressure``     fails
9          ``sau_request_sync.sv:29``, BIST start  ``bist``             fails
12         ``sau_order_fifo.sv:32``, clock gate    none, equivalent     passes every run
21         ``sau_front.sv:270``, ``idle``          ``backpressure``     fails
96, 107    ``sau_addr_gen.sv:286``, credit check   ``single_bank``      all 128 bank and lane terms fail
103        ``sau_drain.sv:217``, ``in_rob`` clear  ``vreset``           row clears of rows 2 to 47 fail
106        ``sau_return_path.sv:60``, clock gate   none, equivalent     passes every run
=========  ======================================  ===================  =====================================

Drain reads of the row after the head (5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the compare stuck at 0 the drain never reads row H+1 from the ROB, so that row is fetched only
once it heads the ring. Rows held in the ROB then leave one every two cycles. Data and order stay
right, and no run measured how fast held rows leave.

``backpressure`` now holds ``rf_ld_ready`` low until the load ring, the output register and the skid
entry hold 50 rows, raises it, and requires the beats whose data had all returned to be transferred
at consecutive edges. The specification's drain rule gives one row a cycle, because the head and the
row after it are fetched while the read port has no store-data read, and a head completes in the
cycle its data arrives. The real RTL passes with all 50 beats back to back. The mutant fails::

   ERROR at 3660.089 ns, vclk edge 4026: held beat 4 of 50 leaves at edge 3776, 2 cycles after the one before

A BIST start behind a busy handshake (9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant loses a start that is written while the handshake of an earlier start is still busy,
where the real RTL keeps it waiting. In every existing run the earlier start made a BIST pending,
and a pending BIST ignores the later start anyway.

``bist`` now writes a start while the vclk side is in reset, where the interface drops it, raises
``vrst_n`` and writes a second start as soon as the synchronised reset has ended. Whichever start is
taken, exactly one BIST must follow. The bench sees it on ``rf_op_ready``, which is low from the
cycle the start becomes pending to the cycle of ``done``, and then reads ``STATUS`` as 0x19. Three
rounds pass on the real RTL. The mutant fails all three::

   ERROR at 6359.364 ns, vclk edge 6996: no BIST after a start written at the end of a vclk reset, round 0

The run's checks now end at 8,304 ns, before the RAM fault at 10,000 ns (6,289 ns before).

Idle with a load beat held on rf_ld (21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, ``idle`` follows only the operation-order FIFO. A load leaves the FIFO when its last
row enters the output stage, so while that beat waits for ``rf_ld_ready`` the unit read as idle. No
run read ``STATUS`` in that state. ``backpressure`` now reads ``STATUS.idle`` while the last beat of a
load waits in the output register, and again while a second load's last beat waits in the skid
entry. Both reads must give 0. The mutant fails both::

   ERROR at 1709.731 ns, vclk edge 1881: register 0x008 reads 0x00000001, expected 0x00000000 under mask 0x00000001

Credit check of one lane (96, 107)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two draws stick one term of the credit check at 0, for one bank b and one lane l of the
unrolled loop. A one-bank stream never shows it, because the other lanes of the beat are in the same
bank and still hold it, and because the credit held back covers one missed stall. The beat must
have lane l alone in a bank that has no credit, in a cycle when no credit comes back.

``single_bank`` now fills each bank to its last credit with a one-bank load of 88 elements, and then
sends eight stride-2 loads of 32 elements. In every beat of these, lane l is the only lane in bank
b, and the other lanes go to the other seven banks of that parity, which have room. The real RTL
holds each beat for bank b's credit. The mutant sends the beats of its lane every cycle, the queue
overflows, and requests are lost or repeated::

   ERROR at 54823.154 ns, vclk edge 60312: bank 5  read of row 0x000000000 matches no open element

All 128 terms failed. With the bench of the release, 4 of the 128 failed (bank 0 lanes 0 and 7, bank
8 lane 0, bank 15 lane 6).

The in-ROB clear (103)
~~~~~~~~~~~~~~~~~~~~~~

As Yosys reads it, ``in_rob`` is a memory, and the ``clear`` of line 217 selects 816 write enables.
These are 48 row clears, 384 single-bit sets (a return written into the ROB) and 384 single-bit
clears (a drain read). The survivor's text fits each of them.

- *A row clear.* Row r keeps its marks through the reset. After it, the drain reads the stale
  position when the row before r heads the ring, and row r later completes with old data before its
  bank has answered. The bench of the release caught rows 2 to 33 and 36 to 47, but not rows 34 and
  35, which were in the assembly registers at its reset, nor rows 0 and 1. ``vreset`` now fills the
  ring, resets, and uses every ring row again with one-element loads spaced five cycles apart. A
  second round starts the ring two rows further on. Rows 2 to 47 and the clear of all rows now fail,
  for example::

     ERROR at 5816.237 ns, vclk edge 6399: beat 0 lane 0 of op 110 ( load base 0x000000cf32 stride 1 length 1) leaves before its bank response

- *Rows 0 and 1* pass. The clear puts the head at row 0, and in the second reset cycle the drain
  reads every marked position of rows 0 and 1, which clears their marks as the row clear would. A
  reset of two cycles or more therefore leaves the same state. Only a synchronised reset of one
  cycle tells them apart, which takes ``vrst_n`` low at a single edge. The interface defines the reset
  from the second edge that samples the pin low, so a one-edge pulse is not defined, and the bench
  does not drive one. A copy of the bench with such a pulse failed rows 0 and 1, but also failed on
  the real RTL.
- *A bit clear* writes 0 during the clear, as the row clear does, so it changes nothing.
- *A bit set* for row r and position k changes the state only when a return for exactly that row
  and position is written into the ROB in the first cycle of a vclk reset. It then shows at the ports
  only if the first use of row r after the reset expects position k and its response comes last. No
  run reaches that for any of the 384, and none of them failed.

The survivor's text does not say which of the four kinds was drawn. The mutated netlist of run
*release 1.0* (sign-off's ``mutants/mutated.v``) shows it: mutant 103 takes the ``clear`` term out
of the write enable that sets ``in_rob[33][1]``, so it is a bit set, for row 33 and position 1. The
new check does not reach it. A check added later in ``vreset`` reaches it with a reset in test mode,
as described in the last section.

Clock gates held open (12, 106)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both keep a clock gate enabled in cycles where the real gate is off. Neither changes an output in
any cycle, so no test at the ports can catch them.

- 12, the operation-order FIFO. The real gate is off only when ``clear``, ``bist_mode`` and ``push``
  are 0, ``count`` is 0 and ``rf_st_done`` is 0. With ``count`` at 0 no store can be done
  (``done_fire`` needs a count), no last load row can be taken (it needs ``head_load``), and no store
  can complete, since a store stays in the FIFO until its ``rf_st_done``. With no push and no pop,
  every register of the FIFO then loads its own value, ``rf_st_done`` included.
- 106, stage 4 of the tag pipeline. The real gate is off only when ``rst``, ``flush`` and the valid
  bits of stages 3 and 4 are all 0. The valid bits of stage 4 then stay 0 either way, and only its
  row field takes stage 3's. The row fields are used only with their valid bits: each use of
  ``ret_row`` in the drain and the ROB write address is qualified by ``ret_valid`` or ``ret_write``,
  and the response schedule reads only valid bits.

The bench does not reach inside the design, as sign-off requires, so we did not add an assertion on
either enable. Both mutants cost power only.

Run time
--------

Both bench targets passed every run in runs *bench before* and *bench after*. Sign-off repeats the
runs for each mutant and allows 40 s for all of them together. The machine carried other jobs at a
load of 6 to 7, so the wall times below vary by up to a second between repeats.

=================  ==============  =============
Verilator run      *bench before*  *bench after*
=================  ==============  =============
``backpressure``   1,847 cycles    2,183 cycles
``vreset``         6,068 cycles    6,931 cycles
``bist``           11,678 cycles   11,678 cycles
``single_bank``    59,340 cycles   62,112 cycles
all twelve runs    103,019 cycles  106,990 cycles
all twelve runs    5.11 s          5.41 s
=================  ==============  =============

The other eight runs are unchanged. In three further pairs of repeats the twelve Verilator runs took
5.07 to 5.42 s before and 5.38 to 6.99 s after. ``make bench_verilator``, with its build, took 81 s
before and 97 s after, and ``make bench`` took 10.4 s before and 11.2 s after.

Not run
-------

- Sign-off's own mutant check. A whole sign-off run held the machine's sign-off lock throughout.
- Sign-off's gate-level check of the new checks (see Netlist runs for our own runs on the netlists).
- The 384 bit sets of survivor 103, which none of these runs reaches. The set of row 33, position 1
  is reached by the check of the last section.

The set of row 33, position 1 (103)
-----------------------------------

With the mutant, a return for row 33, position 1 that is written into the ROB while ``clear`` is high
leaves its in-ROB mark set. A vclk reset carries a return only in its first cycle, because the tag
pipeline's valid bits are cleared at that edge and stay 0 while the reset lasts. A synchronised reset
lasts two cycles at least, and in the second one ``clear`` writes 0 to every mark again. We first
timed a reset of two cycles onto the return, and the mutant passed. In ``test_mode`` the pin drives
the reset directly, so there a reset of one cycle is defined, and it meets the return.

The bench works out the ROB position of each request from the ports. The schedule counter restarts
at 0 after each reset, and a request of bank b on the port at edge c was picked at c-3 with ROB bank
``(b[2:0] + sched[3:1]) mod 8``. A request whose bank does not fit ``sched[0]`` fails the run.

``vreset`` now ends with these steps:

- A reset of two cycles starts the ring at row 0. With ``rf_ld_ready`` low, a 256-element load takes
  rows 0 to 31 and a 16-element load rows 32 and 33, whose returns are written into the ROB.
- When the request of row 33 paired with position 1 is on the port at edge c, hclk is stopped,
  ``test_mode`` is set and ``vrst_n`` is low at edge c+9 alone, the cycle that writes its response
  into the ROB. Test mode is held until the synchroniser has passed the pulse, so that no functional
  reset cycle follows.
- Back in functional mode, a 256-element load uses rows 0 to 31 again, and a one-element load in
  bank 1 uses row 32. A second such load is accepted an even number of cycles later, chosen from the
  first one's position so that it lands at position 1 of row 33.

A stale mark is read by the drain once row 33 follows the head, and the last load then completes
before its bank request. The run also fails when no request of row 33 has position 1, or when the
last load is not at position 1, so a change of the schedule cannot leave the check idle. Each of these
three guards failed once in a copy of the bench on the real RTL, in the simulator of ``make bench``,
with the schedule phase one cycle off, a 9-element second load, and the last load offered two cycles
late.

The runs below use commit 7fd62a1 (run *bench row 33*) and the mutant of 7fd62a1 applied by hand as
before (run *by hand 103*). Its copy of ``sau_drain.sv`` also sets ``in_rob[33][1]`` in the ``clear``
branch of the ring control when ``ret_write[1]`` is high for row 33.

=============================  ========  ===========================  =====================================
Run                            RTL       Simulator                    Result
=============================  ========  ===========================  =====================================
*bench row 33*                 real      Verilator                    all twelve pass
*bench row 33*                 real      simulator of ``make bench``  all twelve pass
*by hand 103*                  mutant    Verilator, ``--no-assert``   ``vreset`` fails, eleven pass
*by hand 103*                  mutant    simulator of ``make bench``  ``vreset`` fails, eleven pass
=============================  ========  ===========================  =====================================

The mutant fails in Verilator with::

   ERROR at 6440.720 ns, vclk edge 7086: beat 0 lane 0 of op 179 ( load base 0x0000000931 stride 1 length 1) leaves before its bank response

In the simulator of ``make bench`` the same check fails at edge 7138. There, ``vreset`` with seeds 2
to 7 also passed on the real RTL and failed on the mutant.

The twelve Verilator runs were timed three times, alternating between commit 73c519b (run *before
row 33*) and 7fd62a1. The machine carried other jobs at a load of about 11.

==================  ======================  ======================
Verilator run       *before row 33*         *bench row 33*
==================  ======================  ======================
``vreset``          6,931 cycles            7,109 cycles
all twelve runs     115,787 cycles          115,965 cycles
all twelve runs     5.71 s, 6.33 s, 7.10 s  6.01 s, 6.39 s, 6.78 s
==================  ======================  ======================

``make bench_verilator``, with its build, took 105 s, and ``make bench`` took 13.7 s, in run *bench
row 33*.

Not run for this check:

- Sign-off's own mutant check, for the same reason as above.
- The other 383 bit sets. The reset also meets returns for the other positions of row 33, but only
  position 1 is used again afterwards.

Netlist runs
------------

At commit 5a82bd8, which holds all the checks above, we ran the four changed runs on the routed
netlist of layout 4 (``final.v`` of run *release 1.0*) in the simulator of ``make bench``, with
``scripts/netlist_sim.sh`` and the generated cell models, and ``vreset`` also on the synthesized
netlist of the same run. All passed:

==================================================  ===========  ======
Run                                                 Netlist      Result
==================================================  ===========  ======
``vreset``                                          routed       pass
``vreset``                                          synthesized  pass
``backpressure``                                    routed       pass
``single_bank``                                     routed       pass
``bist`` with the coded fault steps                 routed       pass
==================================================  ===========  ======

Sign-off's gate-level check, which also starts the netlists from random register values, has not
run these checks yet.
