Mutant survivors
================

Both levels pass sign-off's mutant bars. On partition run 62 (the open
record's prefix, commit 8669563) the partition's draw catches 28 of 30
and 19 of 20 and leaves 11, 16 and 90, the same survivors as below. The
top's draw on run 63 catches 29 of 30 and 19 of 20 and leaves two new
ones, since the RTL's change gave a new draw:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2522 s
           note: survivor 32 (all): rtl/sfe_columns.sv:129: u_part2.u_columns.cfg_valid_q inverted in 'cfg_valid_q && (cfg_addr_q == 10'h090)', in the logic of u_part2.u_columns.u_control.enable
           note: survivor 98 (control): rtl/sfe_stage.sv:95: '!read_addr[8]' stuck at 1 in 'read_active && !read_addr[8]', in the logic of u_part1.u_staging.read_issue

Both were planted alone, each in its one instance, in scratch copies of
the RTL with monitors, and every top run passes with either. No test has
been written for them, and they stay listed. The two copies served as
each other's reference, since the bench's random data differ from build
to build: their ``out_`` streams and ``row_free`` pulses match cycle for
cycle in 13 of the 14 runs, and ``reset_mc`` was not comparable.
Survivor 32 made term 0's control register differ from an unmutated
shadow in 7,428 cycles, never while a row was filtered. Survivor 98 made
346 extra staging reads past word 255 (at most 3 a row), of which 277
entered the prefetch queue and none was popped. Survivor 32 loads term 0's control
word in the cycle after a write to it, while the write's address and data
are still held, instead of in the write's own cycle. At the top the
program reaches a partition through the APB crossing, one ``cfg_`` write
several core cycles after the one before, so only two ``cfg_`` writes in
successive cycles would show it, which the top cannot make. After
``rst_n`` it also reloads the last word written at 0x090, which the spine
still holds, where the correct design holds 0; only a scan after a reset
without that word written again, an invalid program, would show it. Survivor 98
lets the staging reader go on reading past word 255 until the row stops.
The extra words go into the prefetch queue, which the row's stop empties,
and the scheduler pops no word past the row's last, so only the extra
reads of the staging memory differ.

On partition run 53 (the open
record's store, commit 6b4e939) the draw catches 28 of 30 and 19 of 20.
Besides 16 and 90 (17 and 90 below), it leaves 11, a new one in the
store's commit:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1636 s
           note: survivor 11 (all): rtl/sfe_compact.sv:85: 's8_kind == TOKEN_PASS' stuck at 1, in the logic of u_compact.s8_busy
           note: survivor 16 (all): rtl/sfe_compact.sv:650: 'is_head || is_flush' stuck at 0 as the condition of 'end else if (is_head || is_flush) begin', in the logic of u_compact.acc_used
           note: survivor 90 (control): rtl/sfe_lane.sv:60: reset_n stuck at 1 in 's4_active <= 1'b0;', in the logic of u_lane[1].u_lane.s4_active

Survivor 11 cannot be shown by any stimulus, by reading: ``s8_over`` is
loaded with ``is_pass7 && kept_total > 128`` whenever S8 takes a token,
so it is 0 for every header, flush and trailer, and while such a token
waits for a credit S8 does not emit, so ``s8_over`` keeps that 0. The
token-kind term in ``s8_busy`` is therefore redundant, and the mutant
changes no register. No scratch copy was run for it.

The top's draw on runs 52 and 56 (the store's RTL) catches 29 of 30 and
19 of 20, with 30 and 99, the earlier 28 and 97 under new numbers. The
partition's draw on run 55 is that of run 53. The new top run ``constants`` catches 26 and 29
of run 50's draw: with each planted in a copy of the lane it fails with 4
to 6 wrong packets on every seed, and passes without them. Run 50's
draw had left them:

.. code-block:: text

   note: survivor 26 (all): rtl/sfe_lane.sv:67: bit 31 of the value after 'if (in_active && !hold) begin' inverted, in the logic of u_part3.u_lane[2].u_lane.s4_col (Yosys's $mux, pin Y, bit 31 of 32)
   note: survivor 29 (all): rtl/sfe_lane.sv:131: u_part3.u_lane[4].u_lane.const_b[25] stuck at 0 in 'field[4*k +: 4] > const_b[4*k +: 4]', in the logic of u_part3.u_lane[4].u_lane.b_greater (Yosys's $gt, pin B, bit 1 of 4)

Survivor 26 inverts lane 2's select of column 15 for the upper half of its
constants, and 29 drops bit 25 of constant B from lane 4's greater-than
compare. The rest of this record is from runs 44 and 45. A bench of the
partition at its own ports, an extra bench of the partition's sign-off, now catches three of
the partition's five survivors: 101 and 109 fail its ``overflow`` run and
105 its ``test_mode`` run. The partition's draw went from 29 of 30 and 16
of 20 to 29 of 30 and 19 of 20. The top's draw is unchanged at 29 of 30
and 19 of 20, with 28 and 97 surviving.

.. code-block:: text

   signoff run signoff/sfe_part.toml --only bench,coverage,mutants -j 4    (851 s)
   PASS  bench        15 of 15 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  mutants      2 of 2 items passed, 849 s
           note: survivor 17 (all): rtl/sfe_compact.sv:544: 'is_head || is_flush' stuck at 0 ...
           note: survivor 90 (control): rtl/sfe_lane.sv:59: reset_n stuck at 1 in 's4_active <= 1'b0;' ...
   101,control,caught,sfe_part_tb.test=overflow,...
   105,control,caught,sfe_part_tb.test=test_mode,...
   109,control,caught,sfe_part_tb.test=overflow,...

   signoff run signoff/sfe_top.toml --only bench,coverage,mutants -j 4     (1095 s)
   PASS  bench        17 of 17 items passed, 212 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  mutants      2 of 2 items passed, 1090 s
           note: survivor 28 (all): rtl/sfe_columns.sv:131: u_part2.u_columns.cfg_valid_q inverted ...
           note: survivor 97 (control): rtl/sfe_stage.sv:95: '!read_addr[8]' stuck at 1 ...

Coverage is 99.5% of lines and 99.2% of branches at the top, and 99.9%
and 99.7% in the partition. Sign-off notes that an extra bench does
not count at a release, and that the partition's own bench alone catches
16 of its 20 control mutants (80%), which still passes the bar of 70%.

Method
------

The first search (bench of commit d4cee65) put all seven survivors into one
scratch copy of the RTL, each switched on by a plusarg in the instance that
the draw names, with monitors on the unmutated logic that printed whenever
the mutant's change could reach further logic. The twelve runs passed on
every mutant in four-state simulation.

For the partition bench we made one scratch copy of the partition's RTL
for each of 17, 101, 105 and 109, with the change made by hand as the draw
states it, and ran the bench's three runs on each in Verilator. None of
these copies left the build folder. The sign-off runs above then gave the
verdicts.

.. list-table::
   :header-rows: 1

   * - scratch copy
     - ``overflow``
     - ``stalls``
     - ``test_mode``
   * - 101, ``trailer_addr`` written on every overflow write
     - fails, packet 1 has 22 words where 4 are due
     - passes
     - passes
   * - 109, ``trailer_full`` stuck at 1
     - fails, 3 rows freed with ``out_ready`` low where 5 are due
     - passes
     - passes
   * - 105, ``!test_mode`` stuck at 1 on the staging enables
     - passes
     - passes
     - fails, packet 3 differs in word 1 of 11
   * - 17, ``acc_used`` not cleared at a header or flush
     - passes
     - passes
     - passes

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - now
   * - top 28
     - ``sfe_columns.sv`` line 131, ``cfg_valid_q`` inverted in the
       control word's enable (``u_part2``)
     - Survives. The spine updates a pair's ``cfg_`` address and data only
       on an accepted write, so a refused write never reaches a partition.
       The mutant writes the control word one cycle late, and after
       ``rst_n`` it keeps the last control word in place of zero. A valid
       program needs a nonzero control word, which must be written again
       after a reset. The monitor saw the two values differ after resets,
       and no row started while they differed.
   * - top 97
     - ``sfe_stage.sv`` line 95, ``!read_addr[8]`` stuck at 1 in the
       staging reader's issue (``u_part1``)
     - Survives. The reader then fetches up to three words past word 255
       of the same buffer. The filter never pops them, since leaving word
       255 always ends the row, the end of the row clears them, and the
       top cannot write that buffer again before it is freed. Only memory
       reads change. The monitor never fired.
   * - partition 17
     - ``sfe_compact.sv`` line 544, the head or flush condition stuck at 0
       for ``acc_used``
     - Survives. ``acc_used`` is read only at the flush, every pass token
       rewrites it, and every valid program gives a row at least 8
       records, so a pass always comes between a header and its flush.
       Test mode does not help, because shift defines no register function
       and all resets follow it. The monitor never saw a flush without a
       pass before it, and neither did the partition bench.
   * - partition 90
     - ``sfe_lane.sv`` line 59, lane 1's ``s4_active`` loses its reset
     - Survives. Its input comes from a register that is reset, and the
       partition's reset lasts at least 32 cycles, so ``s4_active`` is 0
       before reset ends. The monitor never fired.
   * - partition 101
     - ``sfe_compact.sv`` line 678, ``trailer_addr`` written on every
       overflow write
     - Caught by the partition bench's ``overflow``. With four trailers
       held in ``u_result``, a header or payload word written behind them
       overwrites the first trailer's address, and the first packet leaves
       with the wrong length.
   * - partition 105
     - ``sfe_stage.sv`` line 173, ``!test_mode`` stuck at 1 on the staging
       memories' enables
     - Caught by the partition bench's ``test_mode``. The row port toggles
       during shift, the mutant writes the staging memories, and rows that
       write only a few words after the reset read the changed words.
   * - partition 109
     - ``sfe_compact.sv`` line 637, ``trailer_full`` stuck at 1
     - Caught by the partition bench's ``overflow``. No trailer can enter
       ``u_result``, so with ``out_ready`` low the filter stalls after the
       first packet's trailer, and fewer rows complete than the interface
       specification requires (three where five are due).

Partition bench
---------------

At the top a partition never holds more than three packets, because the
sequencer frees a staging buffer only after both the partition's
``row_free`` and the packet's header have reached the merge. Mutants 101 and
109 need four trailers in ``u_result``, so they need a bench that drives
the partition's ports itself. ``sfe_part_tb`` does that, with
``tb_ref_pkg``'s filter as its reference, and the partition's sign-off
configuration runs it as an extra bench. Its three runs take about 1 s
together (``overflow`` 0.6 s, ``stalls`` 0.25 s, ``test_mode`` 0.08 s).

The interface specification now states the two behaviours that the runs
check and that it left open:

- With ``out_ready`` low and no packet held, the partition completes at
  least as many of the next rows as fit into 256 words of packets, up to
  five. The RTL freed 7, 6 and 7 rows with packets of about 4 and 11
  words, and 1 with packets of 262 words, where the bound asks for none.
- Words that a row does not write keep the buffer's earlier content, also
  across resets and test mode, and the memories are never enabled while
  ``test_mode`` is 1.

A partition drains ``u_result`` at one word a cycle when ``out_ready``
stays high: 200 words in 200 cycles after the 262-word stall (a scratch
copy of the bench with a counter).

Test mode
---------

The ``passthrough`` run entered test mode with scan_en at 0, which is
neither mode of the plan. It now enters shift mode (test_mode and scan_en
at 1) and judges only what shift defines: ``ctrl_clk`` follows
``scan_clk``, the APB outputs change only at its rising edges, and no
command, write strobe or DRAM reset reaches the PHY (the PHY model now
checks the last two as well). The APB accesses in shift are driven and not
judged, since every register then holds chain data on a netlist. All three
resets follow, and 200 cycles of controller traffic are compared again
(``bench: test mode, 130 scan_clk cycles, 10 commands held off the
DRAM``). The run lost the checks that read ``ID`` and wrote and read
``T_RRD_S`` over APB in test mode, because shift gives those accesses no
defined answer. The interface specification states what shift leaves
defined. The partition bench's ``test_mode`` run uses shift mode as well.
``scan_clk`` now has a period of 9.996 ns, 28 ``ck_ref`` periods (Bench
time, below).

Both shift checks fail on a bad input. In scratch copies of the RTL,
without the test-mode gating of ``dfi_wrdata_en`` and ``dfi_reset_n`` in
``sfe_dfi_mux.sv``, and with a core clock mux that ignores ``test_mode``,
the run stops with:

.. code-block:: text

   PHY model: cycle 5082 (3994295): chip select 1111, write data enable 0011, DRAM reset 1 at the PHY in test mode
   bench at 3604808: ctrl_clk 0 does not follow scan_clk 1 in test mode

Result rate
-----------

``full_select`` now starts with eight rows of full selectivity and
``res_ready`` high, and prints each packet's length and duration:

.. code-block:: text

   bench: lane 0 packet of 262 words in 516 cycles, cycle 1565
   bench: lane 0 packet of 262 words in 265 cycles, cycle 1832
   bench: lane 0 packet of 262 words in 388 cycles, cycle 2222
   bench: lane 0 packet of 262 words in 319 cycles, cycle 2543
   bench: 8 rows of full selectivity done 2103 cycles after the push
   FIGURE result_bits_per_lane_cycle 90.2

Lane 1 shows the same four packets. Each lane carried its four packets
from cycle 1050 to 2543 with a cycle or two between them, 1,048 words in
1,488 cycles, 90.2 bits a cycle against the plan's 128. A packet held in
``u_result`` left at 262 words in 265 cycles, so the buffer itself drains
at the plan's rate. The
first packet on each lane is cut through from a filter that is still
running: each row word holds two 65-bit records, more than 128 payload
bits, so the filter spends two cycles on it, and the lane, which stays
with its packet to the end, moves at 65 bits a cycle for 516 cycles. The
earlier finding of one word every two cycles from ``u_result`` was such a
packet.

So the result stream falls short of the plan at full selectivity: the
lanes carried 1.4 words a cycle where four rows every 512 cycles ask for
2.05, and the plan's estimate of a scan 2% below its input rate does not
hold. The plan and the interface specification now give the measured
figures. The RTL is unchanged. The workload's program stays far below
the lanes' rate, and no run checks a full-selectivity scan's duration.

Bench time
----------

The twelve runs took 39.2 s together (sign-off's ``rtl_simulation_s``) in
the first bench item of this work, on a lightly loaded machine. We
profiled them before changing anything.

- The Verilator build takes about two minutes of the bench item (32 s to
  translate, the rest to compile) and is not counted in the 40 s. The
  runs are what counts.
- ``perf`` on ``reset_mc`` put 49% of the time in the four partitions'
  code, 16% in the evaluation of the design's 682 clock triggers (most of
  them the partitions' clock gates) and 14% in the top's evaluation
  loops. The bench's own processes took about 4%.
- The design is evaluated at every time step, 4.4 of them per core cycle:
  both edges of ``ck_ref``, ``pclk`` and ``scan_clk``. A step costs
  about as much with the design idle as busy (153 and 223 us a cycle in
  ``ecc`` and ``workload``), so the cost follows the simulated cycles.
- The runs make 1,870 APB accesses of 42 core cycles each (six ``pclk``
  cycles), 39% of their 203,606 cycles. ``fields`` and ``apb`` spend 60%
  and 75% of theirs on APB.
- ``reset_mc`` is a quarter of the total, and half of it is the six
  aborts at an ACT into a freed buffer, each of which must fill eight
  full-selectivity rows before the scan stalls.

Cutting cycles gave little: with every check kept, the trims below took
0.8% of the cycles away. The time step was the place to look.
Instruction counts (``valgrind --tool=callgrind``), which do not depend on
the machine's load, showed that the clock gates' latches, which the
simulator evaluates in its active region, ran at every time step, also at
the falling edges of ``ck_ref`` where nothing in the design changes. The
simulator evaluates them whenever a process that writes one of their
inputs may have resumed, and the bench's main process, which resumes
after delays, wrote ``test_mode`` and ``scan_en``, while ``scan_clk`` came
from a process of delays. Every delay that ended, the clock generators'
included, therefore woke the clock gates. ``scan_clk`` now counts
``ck_ref`` rising edges (28 periods, 9.996 ns), and ``test_mode`` and
``scan_en`` change in the same process, which only ``ck_ref`` wakes. That
took ``ecc`` from 2.38 to 1.76 billion instructions. A test-mode exit that
waited on ``ck_ref`` edges from the main process had shown the same
effect the other way (13% more instructions in ``ecc``).

What changed, with every check kept:

- ``scan_clk`` and the mode pins come from one process that only ``ck_ref``
  wakes, and ``scan_clk`` runs only in ``passthrough``.
- The controller's reset after a RD waits for the falling edge instead of
  1 ps, a time step that the simulator spends anyway.
- The back-pressure run's 800-cycle phases end when the last row is in.
- The freed-buffer aborts take the scan as stalled after 200 quiet cycles
  instead of 400. The six steps keep their measured latency of 787 cycles
  and their outcomes.

Tried and taken out:

- APB accesses back to back, without the idle ``pclk`` cycle between them.
  The APB slave then answered with five wait states instead of three, so
  an access took seven ``pclk`` cycles instead of six, and ``fields`` grew
  from 34,693 to 37,885 cycles.
- Skipping descriptor register writes that would write the same value. The
  descriptor ID changes with every push, so it saved under 1%.
- Eight rows instead of twelve in the freed-buffer aborts. The sequencer
  then read every row before the filters stalled, and the run failed.

.. list-table::
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - instructions before (10^9)
     - instructions after (10^9)
     - s before
     - s after
   * - ``workload``
     - 11,874
     - 11,874
     - 5.99
     - 4.60
     - 2.65
     - 2.18
   * - ``full_select``
     - 7,592
     - 7,683
     - 3.27
     - 2.40
     - 1.35
     - 1.13
   * - ``ecc``
     - 5,742
     - 5,742
     - 2.42
     - 1.76
     - 0.88
     - 0.54
   * - ``fields``
     - 34,693
     - 34,693
     - 17.42
     - 13.38
     - 7.09
     - 5.64
   * - ``backpressure``
     - 19,264
     - 18,565
     - 9.67
     - 7.15
     - 4.71
     - 1.88
   * - ``passthrough``
     - 5,212
     - 5,498
     - 2.64
     - 1.87
     - 0.97
     - 0.75
   * - ``handover``
     - 12,803
     - 12,803
     - 5.54
     - 4.05
     - 1.84
     - 1.13
   * - ``apb``
     - 22,728
     - 22,728
     - 9.50
     - 6.85
     - 4.71
     - 2.88
   * - ``reset_engine``
     - 12,384
     - 12,384
     - 5.12
     - 3.67
     - 2.03
     - 1.56
   * - ``reset_apb``
     - 6,126
     - 6,126
     - 2.60
     - 1.89
     - 1.10
     - 0.52
   * - ``reset_mc``
     - 57,819
     - 56,624
     - 25.49
     - 17.89
     - 10.58
     - 5.96
   * - ``reset_random``
     - 7,369
     - 7,369
     - 3.03
     - 2.17
     - 1.46
     - 0.63
   * - all
     - 203,606
     - 202,089
     - 92.69
     - 67.68
     - 39.37
     - 24.80

The instruction counts, from the binaries that sign-off built, are the
fair comparison: 27% fewer in all, which would put the first
item's 39.2 s at about 28.6 s on the same machine. The seconds are the runs'
own walltimes in two sign-off bench items, before in the first of this
work and after in ``signoff run signoff/sfe_top.toml --only bench --out
build/signoff-bench -j 4`` at the end, with a load average of 19 on the
shared machine. Sign-off's ``rtl_simulation_s`` read 24.4 s there, and
between 21.8 and 33.1 s in six other bench items of the last three
commits, as the machine's load changed. Run back to back, four at a time as sign-off
runs them, the old and the new binaries took 33.3 and 26.4 s, and then
35.6 and 26.2 s (load average about 3). ``fields`` (5.6 s) and ``reset_mc`` (6.0 s) remain the longest
runs, for the reasons above.

Findings on the way
-------------------

- ``STATUS.BUSY`` stays 1 until each row's packet header has reached the
  merge, not only until ``row_free``. With ``res_ready`` low it therefore
  stays 1 after every row has been filtered. The interface
  specification defined it by ``row_free`` alone, and now states the
  header too, as the sequencer's buffer reuse has it.
- Packets read back from ``u_result`` were seen to leave at one word every
  two cycles. The result-rate measurement above shows that those packets
  were cut through from a running filter, and that ``u_result`` drains at
  one word a cycle.
- The ``passthrough`` run entered test mode with scan_en at 0. It now uses
  shift mode (above).
- Back-to-back APB accesses take two more wait states than accesses with
  an idle cycle between them. The interface specification gives about six
  ``pclk`` cycles for an access and says nothing of back-to-back ones.
