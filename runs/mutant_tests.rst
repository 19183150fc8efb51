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

Survivors of further draws
--------------------------

Sign-off's mutant check was run on four more draws of the release design and testbench
(``--seed 1`` to ``--seed 4``), each with 30 mutants of all logic and 20 of control logic. Draws 1 to
3 passed with 6, 4 and 5 survivors. Draw 4 failed with 8, because only 25 of its 30 mutants of all
logic were caught (83.3%, at least 85% is required)::

   FAIL  mutants      1 of 2 items passed, 3116 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

Each survivor was applied by hand as before, in a copy of ``rtl/`` built in Verilator with
``--no-assert``, and ran all twelve runs with the plus-arguments of sign-off's own mutant runs. These
include ``+verilator+rand+reset+1``, which in Verilator starts every register from all ones, not
from zeros as stated above. The runs were repeated from zeros (``+verilator+rand+reset+0``) for the
ten survivors of draws 1 and 2, with the same results. Where the text fits several places, the place
was read from the net that the mutant's select drives in sign-off's ``mutated.v``: survivor 29 of
draw 2 is slot 3 of the window, survivor 25 of draw 4 is lane 3 and bank 4, and survivor 28 of draw
4 is the credit of bank 14.

The testbench with the new checks is commit 7b52829. ``design.json`` is unchanged, and no run was
added.

Results
~~~~~~~

======  ==============  ==============================================  ==========================  ==========================
Draw    Survivor        Place                                           New check, run              Run *by hand*
======  ==============  ==============================================  ==========================  ==========================
1       6               ``sau_order_fifo.sv:71``, ``busy``              ``bist``                    fails
1       10              ``sau_rob.sv:50``, read enable of ROB bank 5    none, power only            passes every run
1       19              ``sau_front.sv:270``, ``idle``                  none, equivalent            passes every run
1       96 (control)    ``sau_addr_gen.sv:349``, ``reserved_age``       ``odd_stride``              fails
1       98 (control)    ``sau_rob.sv:42``, clock gate                   none, equivalent            passes every run
1       102 (control)   ``sau_return_path.sv:60``, gate of stage 8      none, equivalent            passes every run
2       1               ``sau_addr_gen.sv:460``, ``op_start``, queue 6  ``single_bank``             fails
2       9               ``sau_rob.sv:50``, read enable of ROB bank 6    none, power only            passes every run
2       29              ``sau_window.sv:65``, slot 3 of bank 5          pick order, every run       4 runs fail
2       92 (control)    ``sau_store_stage.sv:253``, ``busy``            none, equivalent            passes every run
3       11              ``sau_return_path.sv:66``, clear of stage 4     none                        passes every run
3       23              ``sau_store_stage.sv:80``, clock gate           none, equivalent            passes every run
3       95 (control)    ``sau_bank_slice.sv:95``, ``read_room``         none                        passes every run
3       96 (control)    ``sau_request_sync.sv:52``, BIST start          ``hreset``                  ``hreset``, ``bist`` fail
3       105 (control)   ``sau_bist.sv:120``, ``phase``                  ``bist``                    ``bist``, ``hreset`` fail
4       14              ``sau_bist.sv:112``, ``descending``             none                        passes every run
4       18              ``sau_ahb_regs.sv:51``, ``phase_loaded``        none                        passes every run
4       19              ``sau_clock_mux.sv:18``, hclk select            none                        passes every run
4       25              ``sau_addr_gen.sv:188``, first-beat banks       none                        passes every run
4       28              credit of bank 14 after a clear                 ``single_bank``             fails
4       90 (control)    ``sau_request_sync.sv:49``, BIST start          ``hreset``                  ``hreset``, ``bist`` fail
4       99 (control)    ``sau_bank_port.sv:40``, data gate of bank 8    ``vreset``                  fails
4       108 (control)   ``sau_bank_port.sv:40``, data gate of bank 1    ``vreset``                  fails
======  ==============  ==============================================  ==========================  ==========================

The four runs that fail for 29 are ``latency``, ``irregular``, ``vreset`` and ``single_bank``. The
caught mutants of draws 1 and 2 were also run in the simulator of ``make bench`` (6 in ``bist``, 96
in ``odd_stride``, 1 in ``single_bank``, 29 in ``latency``). Each failed with the same first ERROR
line as in Verilator, except that an operation reads ``(load`` there and ``( load`` in Verilator,
which pads the shorter string of the conditional in ``describe()``. Passing runs print no such line.

A BIST start behind a store done (draw 1, 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant the operation-order FIFO reports busy only while ``rf_st_done`` is high. A store
behind a load completes while the load's last beat waits on ``rf_ld``, and its done waits for that
beat. In the cycle after the beat leaves, only the FIFO holds work, and the unit reads as idle. A
pending BIST is then taken two cycles early, while the store's ``rf_st_done`` is still to come.

``bist`` now ends its checks with this case. A one-row load and a one-row store are offered with
``rf_ld_ready`` low, a BIST start is written once both have been requested, and ``rf_ld_ready`` is
raised. The BIST may take the unit only after ``rf_st_done``, so ``rf_op_ready`` must come back no
earlier than a BIST's length on an idle unit after it. That length is taken from the last round of
the start after a vclk reset. The real RTL gives exactly 648 cycles, and the mutant 646::

   ERROR at 8990.010 ns, vclk edge 9890: rf_op_ready back at edge 9890 after a store done at edge 9244, a BIST on an idle unit takes 648

The run's checks now end at 9,002 ns (8,372 ns before), still ahead of the RAM fault at 10,000 ns.

The reservation after a pause (draw 1, 96)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The age counter of the rotation reservation skips from 0 to 3 and from 4 to 7, so the reservation
lasts three cycles instead of the seven of the specification. In a stream of odd-stride rows it is
renewed every cycle, and the runs never had an odd-stride row 4 to 7 cycles after the last one while
the reserved rotation was still ahead.

``odd_stride`` now sends, after its figure is printed, eight rounds of seven one-row loads into the
same eight banks. The first six go back to back, which pushes the reserved rotation ahead of the
natural one, and the seventh follows after a pause of 0 to 7 cycles. Each load's last request must
come within 16 cycles of its accept. The real RTL gives at most 16, for the last of seven loads with
no pause. With the mutant, the load after a pause of 3, 4 or 5 cycles takes the natural rotation of a
period that its banks already use, and one element waits a full turn::

   ERROR at 2228.414 ns, vclk edge 2451: last request of op 97 ( load base 0x000000c6d6 stride 5 length 8) 25 cycles after its accept, load 6 of 7 with a pause of 3

A store in one bank (draw 2, 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant sets the ``op_start`` bit of every entry written into queue 6. The window of bank 6 then
counts every entry after slot 0 as a later operation, so a store is picked from slot 0 only. A
one-bank store in bank 6 runs at less than the bank rate. The bank-rate loop of ``single_bank`` sent
loads to the even banks and stores to the odd ones, so bank 6 never had a one-bank store on an idle
unit.

``single_bank`` now repeats the loop at its end with the other kind of operation for each bank. Every
one of the 32 operations takes 510 cycles from first to last request on the real RTL. The mutant
fails::

   ERROR at 62774.177 ns, vclk edge 69058: op 510 (store base 0x0000001126 stride 0 length 256) takes 748 cycles from first to last request, the bank rate gives 510

The order of one operation's picks (draw 2, 29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot 3 of the window of bank 5 never matches. An entry there is passed by a younger entry with the
same ROB position, or waits until it moves down. Only timing changes, and only by the order of picks
within a bank, which no run checked.

The selector picks the oldest candidate, and the entries of one operation reach a bank's window in
element order and are all eligible together. Two elements of one operation in one bank with the same
ROB position must therefore leave in element order. The bench knows each request's ROB position from
the schedule at its pick, three edges before the request, and checks this rule on every request of
every run. The reference model now records which element each request was matched to. A read goes to
the oldest open load that owes the address, so an operation that owes an address together with
another open operation of the same kind is left out of the check. Without that rule, the credit steps
of ``single_bank`` failed on the real RTL, where two loads of the same rows were matched crosswise.

All twelve runs pass on the real RTL, also with the bench seeds 2 to 6. The mutant fails four runs,
for example::

   ERROR at 1692.104 ns, vclk edge 1862: bank 5 request of element 50 of op 58 ( load base 0x0000000f01 stride 2 length 64) after element 58 of the same ROB position 7

The check also fails for slots 0 to 6 of the window of bank 5. Slot 7 passes every run.

The BIST start pulse (draw 3, 96, and draw 4, 90)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants turn the start pulse at vclk into a level that lasts as long as the handshake's
request is seen, about ten cycles. A start written while a BIST runs is ignored by the real RTL, but
with the mutants it starts a second BIST if its level is still high when the first one ends.

``hreset`` now ends with three BISTs on an idle unit. In each, a second start is written 13, 12 or 11
cycles before ``done``, counted from the cycle the first start became pending. The bus and the
synchroniser take about ten cycles, so these starts reach vclk during the BIST, and no second BIST
may follow. On the real RTL a second BIST follows only for a write 8 cycles or less before ``done``.
Both mutants fail, for example::

   ERROR at 3745.989 ns, vclk edge 4121: a second BIST after a start written 13 cycles before the end of the first

Both also fail ``bist``. There the start written during a vclk reset is still seen as a level when
the reset ends, so the BIST starts ahead of the second start and looks 2 to 4 cycles short (below).

The BIST length (draw 3, 105)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``phase`` stuck at 1 the four two-access elements of March C- only write, so the BIST has no
reads until its last element and takes 392 cycles. The specification gives 648 cycles from the start
being taken to ``done``. ``bist`` now checks this length in each round of the start after a vclk
reset, where ``rf_op_ready`` of an idle unit is low for exactly the run::

   ERROR at 5543.082 ns, vclk edge 6098: the BIST of round 0 took 392 cycles on an idle unit, not 648

Credits of one bank (draw 4, 28)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant clears the credit counter of bank 14 to 32 instead of 40, so the address generator stops
after 31 entries in that bank. Nothing is lost, and the bank still runs at its rate, so only the
emission of the operations behind a long one-bank operation is later.

``single_bank`` now sends, for each bank, a one-bank load of 64 elements on an idle unit and a
one-element load in another bank behind it. When the last element of the first load is emitted,
about 34 of its bank's 39 usable entries are taken, so it is emitted one element a cycle and the
second load follows at once. Its request must come within 64 + 9 cycles of the first load's accept.
The real RTL gives 72 cycles, and 73 for bank 8. The mutant gives 78 for bank 14::

   ERROR at 67946.387 ns, vclk edge 74748: op 549 ( load base 0x0000000346 stride 1 length 1) requested 78 cycles after the accept of op 548 ( load base 0x00000015ae stride 16 length 64), at most 64 + 9 with no credit stall

A reset during a full-rate store (draw 4, 99 and 108)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants leave the reset out of the write data gate of one bank port (bank 8 and bank 1), so a
store that issues in the first reset cycle loads ``bank_req_wdata`` during the reset. The bench
already checks that the request fields hold during a reset, but no reset of ``vreset`` met a store
issue of these two banks.

``vreset`` now resets the unit four times during a unit-stride store of 256 elements, each reset
one cycle later than the one before against the request count. A unit-stride store issues on eight
banks in every cycle, so the resets meet the issues of both halves. Both mutants fail, for example::

   ERROR at 5485.361 ns, vclk edge 6035: bank_req_addr or bank_req_wdata changed while the vclk logic is in reset

Read enables of the ROB (draw 1, 10, and draw 2, 9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants read one ROB macro in every cycle (bank 5 and bank 6), and also keep the ROB's clock
gate open. The macro's output register then changes in cycles where the real RTL holds it, but every
user of the read data takes it only in the cycle after a read that the real RTL makes too, at the
same address:

- the drain loads its assembly slots and head data from ``read_data`` only under ``read_pending``,
  the drain reads of the cycle before;
- the store-data crossbar takes ``rob_rd_data`` only in a store issue cycle, which follows the
  store-data read of the pick, and a read served from staging takes ``forward_data`` by
  ``forward_hit``;
- in BIST mode the macro's read enable comes from the BIST bus.

A read of the row being written returns unknown data in the macro model, but such a read is used
only where the real RTL makes the same read. Nothing at the ports changes. The cost is power, and
the macro-enable check of ``make power`` sees it on netlist activity: a read enable high in idle
cycles, high in every cycle of the full load, and reads far from the writes of each macro. That
check runs on the netlist of a layout, so it covers these mutants only for a design taken through
synthesis, not within sign-off's mutant check.

Equivalent survivors (draws 1 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These change no output in any cycle. The by-hand runs agree, and for 19 and 92 a copy of the bench
that watched the mutated term over all twelve runs found no cycle where it changed ``idle``.

- *19, the operation queue in* ``idle``. Each accepted operation enters the operation queue and the
  operation-order FIFO at the same edge. It leaves the queue when the address generator takes it, and
  the FIFO only once its last load row has entered the output stage or its store is complete, which
  both need the rows that the address generator makes after taking it. The FIFO therefore holds at
  least as many operations as the queue, and ``queue_valid`` is never high while ``count`` is 0. The
  FIFO's ``busy`` keeps the unit busy, so ``idle`` is the same.
- *92, staging in the store stage's* ``busy``. A staging entry is written into the ROB in the cycle
  after its row is allocated, or one cycle later for the second entry of a bank, unless a load
  return takes the ROB bank's write port. The store row stays in the store ring (``ring_count``
  above 0) until its bank writes are picked, three cycles after the allocation at the earliest, which
  covers both entries. A return that holds an entry back is written into the ROB, so its load row
  waits in the load ring until the drain has read it, at least two cycles later. In that time
  ``drain_busy`` is high, and the held entries are written in the two cycles after the last such
  return. Staging is therefore never the only work of the unit.
- *98, the ROB's clock gate.* The real gate is off only when ``rst``, ``bist_mode``, ``bist_clear``
  and every read and write enable are 0. The macros then see no write and no read, and hold their
  contents and output. ``check`` loads ``bist_mode && bist_ren``, which is 0, and it is already 0
  there, because the BIST's last read comes six cycles before its flush and ``bist_mode`` falls after
  it. ``bist_fail`` and ``check_expect`` load only under ``check`` and ``bist_ren``.
- *102, stage 8 of the tag pipeline.* As for 106 of the release draw: the valid bits of stage 8 stay
  0 either way, and only its row field takes stage 7's, which is used only with its valid bits. Every
  stage's gate was held open in turn by hand, and all twelve runs passed for each.
- *23, the store stage's clock gate.* With ``bist_mode`` inverted the gate is open in every cycle
  outside a BIST and follows only the other enable terms during one. A BIST is taken on an idle unit,
  and while it runs no operation is accepted, no store data is taken (``sd_block``) and no store-data
  read is made, so every one of those terms is 0 and every register of the stage loads its own value.
  The flush at the end opens the gate through ``clear``. Outside a BIST the open gate costs power
  only.

Of these, only 98 and 23 change power: the ROB and the store stage are clocked in idle cycles. No
project check limits that, although the idle-window power figure of ``make power`` would show it.

Survivors without a check (draws 3 and 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These change the ports in cases that no run reaches, or may do so, and have no check yet.

- *11 (draw 3), the clear of stage 4 of the tag pipeline.* Stage 4 keeps loading stage 3's valid
  bits through ``rst`` and ``flush``. A synchronised reset lasts two cycles at least, and in its
  second cycle stage 4 loads the zeros that stage 3 took in the first. A flush comes at the end of a
  BIST, when no load is in flight. Only a one-cycle reset in test mode during a load stream leaves
  stale tags in stage 4, which would return after the reset and mark ROB slots, as for the row-33
  check. A check needs that reset during a dense load stream, followed by a use of every ring row.
- *95 (draw 3), the read room of queue 4.* When the queue RAM's output enters the window and the
  window has one free slot, the next RAM read still starts. If the window is then full, the entry is
  not consumed and is read again later. If a pick has freed a slot, the entry enters one cycle
  early, and the read can meet a write of the same RAM row, which the comment at ``read_room`` rules
  out. We have not worked out whether that read reaches the ports.
- *14 (draw 4), the direction of the March elements.* Element 0 (w0) runs down and element 4
  (r1, w0) runs up. The number of cycles is the same. The RAM models' only fault is a wrong bit in
  row 0, which every reading element still reads while the fault is on, so ``BIST_FAIL`` is the same.
  The change shows only with address-dependent faults, which the models do not have.
- *18 (draw 4), the held address phase in an hclk reset.* The register block keeps
  ``phase_valid`` through a reset, where the real RTL clears it after one held cycle. From zeros or
  from all ones the power-up phase is harmless (all ones give a write to the unused word at 0xffc). A
  write whose data phase is cut by ``hrst_n`` would be performed after the reset. No run resets the
  hclk side during a transfer.
- *19 (draw 4), the clock mux.* In test mode the register clock becomes vclk or hclk. Every
  test-mode step of the bench stops hclk first, so the register clock is vclk either way. A check
  needs register reads in test mode with hclk running.
- *25 (draw 4), the banks of a first beat.* Bank 4 of lane 3 is left out of the banks of an
  operation's first row, which only the reservation's clash test reads. A new odd-stride operation
  whose first row shares only bank 4, at lane 3, with the reserved rows would take the same period,
  and its element in bank 4 would wait a full turn. No run has such a pair.

Run time
~~~~~~~~

Both bench targets pass every run at commit 7b52829, and their FIGURE, ERROR and BENCH lines are the
same in all twelve runs. Every FIGURE line is unchanged from the release:

==================================  ========
FIGURE                              Value
==================================  ========
``elements_per_cycle``              8.000
``workload_from_ns``                37.724
``workload_to_ns``                  1898.447
``odd_stride_elements_per_cycle``   8.000
``first_request_cycles``            9
``return_to_data_cycles``           2
``quarter_from_ns``                 64.994
``quarter_to_ns``                   1440.311
``idle_from_ns``                    57.722
``idle_to_ns``                      3693.722
==================================  ========

The new checks add cycles to four runs, and ``bist`` ends its checks later within the same length.
The twelve Verilator runs were timed three times one after the other, alternating between the release
bench and commit 7b52829, on the scratch build of the RTL with no mutant selected. The machine carried
other jobs at a load of 9 to 12.

=================  ================  ================
Verilator run      release           7b52829
=================  ================  ================
``odd_stride``     2,288 cycles      2,591 cycles
``single_bank``    63,815 cycles     74,856 cycles
``vreset``         7,104 cycles      7,210 cycles
``hreset``         3,465 cycles      5,611 cycles
``bist``           20,475 cycles     20,475 cycles
all twelve runs    118,942 cycles    132,538 cycles
all twelve runs    4.16 to 4.70 s    4.99 to 5.24 s
=================  ================  ================

``make bench_verilator``, with its build, takes about two minutes, and ``make bench`` with two threads
about 14 s.

Sign-off
~~~~~~~~

Sign-off was run at commit 7b52829 on the default draw (``--only bench,mutants,coverage``) and on
each of the four draws (``--only mutants --seed K``). The runs went two or three at a time, with
``-j 1`` or ``-j 2`` each, to stay within four threads. ``bench`` passed 16 of 16 items and
``coverage`` 3 of 3, and the figures of the default run are those of the release::

   figures: bench_elements_per_cycle=8 bench_workload_from_ns=37.724 bench_workload_to_ns=1898.4 bench_odd_stride_elements_per_cycle=8 bench_first_request_cycles=9 bench_return_to_data_cycles=2 bench_quarter_from_ns=64.994 bench_quarter_to_ns=1440.3 bench_idle_from_ns=57.722 bench_idle_to_ns=3693.7

Mutants caught, before (release bench) and after (7b52829):

============  ==============  ================  ==============  ==============  ========================
Draw          All, before     Control, before   All, after      Control, after  Survivors after
============  ==============  ================  ==============  ==============  ========================
default       29 of 30        19 of 20          29 of 30        19 of 20        12, 106
``--seed 1``  27 of 30        17 of 20          28 of 30        18 of 20        10, 19, 98, 102
``--seed 2``  27 of 30        19 of 20          29 of 30        19 of 20        9, 92
``--seed 3``  28 of 30        17 of 20          28 of 30        19 of 20        11, 23, 95
``--seed 4``  25 of 30, fail  17 of 20          26 of 30        20 of 20        14, 18, 19, 25
============  ==============  ================  ==============  ==============  ========================

Every draw now passes its mutant check. Draw 4 passes by one mutant (86.7% against at least 85%), and
its four survivors of all logic are those without a check above. Each survivor after the change is
the one expected from the runs by hand, and each mutant that the new checks catch by hand was caught
by sign-off too.

Not run
~~~~~~~

- Checks for 11, 95, 14, 18, 19 and 25, as described above.
- Sign-off's gate-level check, and our netlist runs, of the new checks.
- The mutants of draws 3 and 4 in the simulator of ``make bench``, except 18 and 19, which pass
  ``hreset`` and ``bank_error`` there too.
