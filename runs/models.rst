Protocol models and pipeline cycle model
========================================

We checked the ordering and retirement protocol of the unit with two small
Murphi models (rumur 2025.02.02, C compiled with ``-O2 -mcx16``, four threads)
and measured throughput with a full-size cycle model in Python. All three run
with ``make model``.

The message model found one ordering fault: the last beat of a load can leave
before the ``rf_st_done`` of an older store. The cycle model showed that the
pick, return, staging and drain pipeline as first specified reaches only
4.7 elements a cycle on the full-load and odd-stride streams, against the
specification's 7.9. Seven small changes, listed below, bring both streams to
7.99 at every window depth from 8 to 32 and fix the ordering fault. The models
now describe the pipeline with these changes. The Makefile also builds the
first rules as variants, and those that failed must keep failing.

Message model
-------------

``model/ops.m`` models operations as messages with no clock. Operations of two
elements each are accepted in any mix of loads and stores, with each element in
either of two banks, so requests collide in every way. Each event is a rule
that can fire at any time: accept, store data beat, emission of a row with ring
row allocation and steering, a staging register write, a pick, the bank
executing a request, a load return, freeing of a store row, the drain of the
head load row and the operation-order FIFO.

Every receiver checks the message against its own state, and a message that a
state does not expect is an error:

- a return must find its slot waiting, a store read must find its slot staged
  (or take it from the staging register), and a ring row must be free when it
  is allocated;
- the selector picks any entry that its rule allows from the ``op_start`` bits
  alone, and the pick is checked against the ordering rule computed from
  operation numbers;
- the bank holds one memory word per bank, every load element must return the
  data of the youngest older store to its bank (any element of that store), and
  store data must be the element's own;
- the last load beats and the store completions must come in operation order;
- a liveness property requires that every operation can still retire from every
  reachable state, which also covers deadlock.

It leaves out timing, the schedule and the ROB positions (the pipeline model
covers them), operations longer than one row, and more than three operations.
With four operations it explored 29,034,309 states in 888 s, so it was cut to
three. Banks keep requests in order and return them in order, which allows more
interleavings than the fixed latency does.

Pipeline model
--------------

``model/pipeline.m`` advances the whole pipeline by one vclk cycle per rule,
with the operation offer, ``rf_sd_valid`` and ``rf_ld_ready`` chosen freely
every cycle. It holds two banks, two ROB banks, a two-entry window and a
one-entry queue RAM per bank with credits, a two-bit schedule counter, the
address generator with its set-up cycle, row split and rotation, a load ring of
three rows, a store ring of two rows, two staging registers, the two-beat store
data buffer, the pick register and the pipeline to the return write (bank
latency 1, so the return is written at pick + 5), the row assembly registers
with bypass, the drain reads, the output register and the operation-order
FIFO. Port priorities are as specified: a return beats a staging write, and a
store-data read beats a drain read.

It checks that no assembly position, ROB slot, staging register or ring row is
written while it is owned, that no ROB bank is read and written on one row in
one cycle, that store data and load data reach the right lane, that the
selector never lets an entry pass an older entry of another operation when
either is a store, that credits match the entries held, that load beats and
store completions retire in order, and (by liveness) that every operation can
retire.

At this size two banks share each ROB bank, so the rows use the even-stride
lane map. It leaves out the rotation past each bank's last period (change 4),
which is a throughput measure, and windows deeper than two. We found by
reachability probes that returns written into the ROB, drain reads and the
queue RAM path are all reached, but a staging register is never held back by a
return, so store-data forwarding is not reached. Reaching it needs at least
five operations, and four already took 444 s for 7,421,866 states without
reaching it. The forward path is therefore checked only by the cycle model,
which checks the data of every forwarded read.

Murphi runs
-----------

.. list-table::
   :header-rows: 1

   * - Model and rules
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 1,014,433
     - 3,856,444
     - 25 s
     - no error, liveness proved
   * - message model, last beat not held back
     - 69,138
     - 225,592
     - 1 s
     - last load beat before an older operation completed
   * - pipeline model, two assembly registers
     - 394,570
     - 714,422
     - 17 s
     - no error, liveness proved
   * - pipeline model, three assembly registers
     - 394,570
     - 714,422
     - 18 s
     - no error, liveness proved
   * - pipeline model, rules as first specified
     - 389,646
     - 707,694
     - 17 s
     - no error, liveness proved
   * - pipeline model, selector rule broken on purpose
     - 6,312
     - 8,698
     - < 1 s
     - entry passes an older entry of another operation

A run with an error stops at the first one, so its state count varies with the
thread schedule. The ordering fault of the first rules is not reached by the
pipeline model, because at its size no store element is held back long enough.
The whole of ``make model`` takes about 2.5 minutes, most of it in compiling the
generated C.

Cycle model
-----------

``model/cycle_model.py`` implements the microarchitecture at full size: 16
banks with 32-entry queue RAMs and ``WINDOW_DEPTH`` windows with credits, the
schedule and pairing, the rotation rule, the stop rule, 48 load rows and 16
store rows, staging at emission, the row assembly registers with bypass, the
port priorities and the output register. It carries the identity of every
element and checks the per-bank ordering rule, that every element is requested
once, the data of every store request and load lane, and the order of last load
beats and store completions. A stall of 2,000 cycles without progress is
reported as a deadlock. Elements per cycle are bank requests over the cycles
from the first request to the last. Bases are random (seed 1), operations have
256 elements, store data is always offered and ``rf_ld_ready`` is high except in
the stall stream, which holds it low for 4, 8, 2, 6 and 3 cycles at cycles 300,
700, 1100, 1500 and 1900.

.. list-table:: Elements per cycle, rules as first specified
   :header-rows: 1

   * - Stream
     - W = 8
     - W = 16
     - W = 32
   * - full load, 64 operations alternating L, S
     - 4.705
     - 4.705
     - 4.705
   * - odd strides 3, 5, 7, 9, 15, -1, -3, 70 operations
     - 4.669
     - 4.669
     - 4.669
   * - L, L, S, S, 64 operations
     - 4.947
     - 4.947
     - 4.947
   * - 16 loads then 16 stores, 64 operations
     - 4.695
     - 4.695
     - 4.695
   * - full load with ``rf_ld_ready`` stalls
     - 4.705
     - 4.705
     - 4.705

.. list-table:: Elements per cycle, with the changes below
   :header-rows: 1

   * - Stream
     - W = 8
     - W = 16
     - W = 32
   * - full load
     - 7.992
     - 7.992
     - 7.992
   * - odd strides
     - 7.993
     - 7.993
     - 7.993
   * - L, L, S, S
     - 7.992
     - 7.992
     - 7.992
   * - 16 loads then 16 stores
     - 7.992
     - 7.992
     - 7.992
   * - full load with ``rf_ld_ready`` stalls
     - 7.885
     - 7.885
     - 7.885
   * - irregular (strides 0 to 16, 1 to 256 elements)
     - 2.241
     - 2.296
     - 2.333

The window depth makes no difference on the regular streams, because with the
rotation fixed every bank takes its entries in order at their own slot and its
window rarely holds more than two. The irregular stream is there for the
ordering checks. With the first rules it fails them (the fault of change 7).
With the changes, the latency sweep over single operations on an idle unit
gives at most 9 cycles from accept to first request and 3 cycles from response
to load data.

Causes and changes
------------------

We changed one rule at a time and kept each change that the figures needed.

.. list-table:: Full-load and odd-stride streams at W = 16
   :header-rows: 1

   * - Rules
     - Full load
     - Odd strides
   * - as first specified
     - 4.705
     - 4.669
   * - with change 1 (staging busy)
     - 6.476
     - 6.512
   * - with changes 1 and 2 (set-up overlapped)
     - 6.496
     - 6.502
   * - with changes 1 to 3 (three assembly registers)
     - 6.804
     - 7.220
   * - with changes 1 to 4 (rotation past each bank's last period)
     - 7.992
     - 7.993
   * - with changes 1 to 7
     - 7.992
     - 7.993
   * - all but change 1
     - 5.386
     - 5.388
   * - all but change 2
     - 7.758
     - 7.758
   * - all but change 3, two registers from the next head
     - 6.612
     - 6.603
   * - all but change 3, three registers from the current head
     - 7.020
     - 6.962
   * - all but change 3, four registers from the current head
     - 7.992
     - 7.993
   * - all but change 4
     - 6.810
     - 7.220

1. **Staging busy.** A store row may be emitted only while no staging register
   holds data. Read literally, the registers loaded at one emission are still
   full at the start of the next cycle, so stores go out every other cycle.
   A staging register now counts as busy only if it will still hold data after
   this cycle, that is, if a return takes its write port. The return pipeline
   knows this a cycle ahead.
2. **Set-up overlapped.** If the set-up cycle of an operation waits until the
   previous one has emitted its last beat, each 256-element operation takes 33
   emission cycles (7.76 at best). The set-up is done in the cycle after the
   accept, while the operation waits in the operation queue.
3. **Three assembly registers.** A row that straddles the two bank halves and
   arrives in an odd cycle is picked over three cycles, so its returns, and
   those of the row after it, reach the unit while the head is still two rows
   behind. With two assembly registers these returns go into the ROB. The ROB
   write ports are then busy, staging stalls, and drain reads limit the drain
   to two rows in three cycles (6.2 on unit-stride loads at base 3). We use
   three registers for rows H to H+2, and a return is bypassed when its row is
   within three rows of the head as it will be after this edge. The register
   freed by the head at that edge takes the return. Four registers judged from
   the current head give the same figures at 512 more flops.
4. **Rotation past each bank's last period.** The rotation is chosen for an
   idle unit. At the boundary between two operations the first row of the new
   operation can share banks with the last row of the old one and get the same
   rotation. One of the two elements in each shared bank then misses its slot
   and waits a full turn of the schedule (16 cycles). That holds back its row,
   the returns behind it fall out of the bypass and, for a store, the store
   ring fills. The address generator now keeps the last period (pick cycle
   divided by two, one bit wider than the rotation) given to each bank, and an
   odd-stride row takes the later of its arrival period and one more than the
   last period of any of its banks. The table only steers the rotation, and
   ordering still rests with the selector's rule.
5. **Even-stride lane map.** With position ``(l + rot) mod 8`` the first lane of
   an even-stride row is paired at arrival only if its bank has ``b[2:0] = 0``.
   A stride-16 load at base 4 waits 15 cycles for its first request against
   the limit of 9. The map is now ``(l + b0[2:0] + rot) mod 8``, where ``b0`` is
   the bank of the row's lane 0, and the worst case is 9 cycles.
6. **Forwarding empties the staging register.** A store-data read forwarded
   from a staging register left the register full, so it later wrote the row
   (in the stall stream 16 times after the row had been read and freed, and
   8 times in the very cycle of the forwarded read, which reads and writes one
   row of a ROB bank in one cycle). A forward now empties the staging register,
   and the macro read stays off.
7. **Last load beat held back.** The output register took the head row whenever
   it was complete, so a short load in idle banks could send its last beat
   before an older store, still waiting in one busy bank, had been done. The
   output register now takes the last row of a load only when the load is at
   the head of the operation-order FIFO. This costs nothing on the streams
   above.

Counterexamples and directed cases
----------------------------------

Each failure became a case in ``tests/cases``. The cycle model runs every case
with the changed rules, where all pass, and the four marked cases with the
first rules, where they must fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - First rules
     - Changed rules
   * - ``store_done_before_load``
     - message model (store to banks 1 and 0, then a load of bank 0; the load
       drains while the store's bank-1 element waits)
     - load last beat at cycle 51, store done at 69
     - in order
   * - ``late_store_data``
     - written for late store data, no failure found
     - pass
     - pass
   * - ``even_stride_first_request``
     - cycle model latency sweep
     - 15 cycles
     - 9 cycles
   * - ``straddle_rows``
     - cycle model, unit-stride loads at base 3
     - 6.206
     - 7.938
   * - ``operation_boundary``
     - cycle model, loads at base 0 and stores at base 8
     - 5.007
     - 7.969
   * - ``staging_forward``
     - cycle model, stall stream
     - pass (8 forwarded reads)
     - pass

What was not checked
--------------------

- The forward path in the pipeline model (see above).
- Operations of more than one row, and more than three operations, in the
  Murphi models.
- The cycle model does not model the AHB side, the BIST hand-off or resets, and
  its bank returns data only as element identities. Its figures rest on one
  seed for the random bases. Seeds 2 to 4 gave the same figures to three
  decimals.
- The cycle model takes the queue RAM read as one registered cycle and does not
  model the clock gates.
