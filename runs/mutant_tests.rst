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
new check does not reach it, and it stays a survivor.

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
- The new checks on the synthesized and routed netlists, which sign-off's ``gatesim`` runs.
- The 384 bit sets of survivor 103, which no run reaches.
