Mutant survivors
================

Both levels pass sign-off's mutant bars (top 29 of 30 and 19 of 20,
partition 29 of 30 and 16 of 20, bench of commit d4cee65), and seven
mutants of the two draws survive. We looked for a bench stimulus that
shows each of them at the ports, and found none that the specification
allows. The bench is unchanged.

Method
------

All seven mutants went into one scratch copy of the RTL, each switched on
by a plusarg and only in the instance that the draw names, together with
monitors on the unmutated logic that print whenever the mutant's change
could reach further logic. The twelve bench runs were then run in
four-state simulation once on the unmutated copy and once with each
mutant active (84 runs). Every run passed, and every log showed its mutant
active. Sign-off judges survival in Verilator; the scratch copy was not
run there, because its instance match failed in that build and no
mutant was switched on.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no bench run shows it
   * - top 28
     - ``sfe_columns.sv`` line 131, ``cfg_valid_q`` inverted in the
       control word's enable (``u_part2``)
     - The spine updates a pair's ``cfg_`` address and data only on an
       accepted write, so a refused write never reaches a partition. The
       mutant writes the control word one cycle late, and after ``rst_n``
       it keeps the last control word in place of zero. A valid program
       needs a nonzero control word, which must be written again after a
       reset. The monitor saw the two values differ after resets, and no
       row started while they differed.
   * - top 97
     - ``sfe_stage.sv`` line 95, ``!read_addr[8]`` stuck at 1 in the
       staging reader's issue (``u_part1``)
     - The reader then fetches up to three words past word 255 of the same
       buffer. The filter never pops them, since leaving word 255 always
       ends the row, the end of the row clears them, and the top cannot
       write that buffer again before it is freed. Only memory reads
       change. The monitor never fired.
   * - partition 17
     - ``sfe_compact.sv`` line 544, the head or flush condition stuck at 0
       for ``acc_used``
     - Every pass token rewrites ``acc_used``, and every valid program gives
       a row at least 8 records, so a pass always comes before the flush.
       The monitor never saw a flush without a pass before it.
   * - partition 90
     - ``sfe_lane.sv`` line 59, lane 1's ``s4_active`` loses its reset
     - Its input comes from a register that is reset, and the partition's
       reset lasts at least 32 cycles, so ``s4_active`` is 0 before reset
       ends. The monitor never fired.
   * - partition 101
     - ``sfe_compact.sv`` line 678, ``trailer_addr`` written on every
       overflow write
     - The condition needs four trailers held in ``u_result``. At the top
       the sequencer frees a staging buffer only after both the
       partition's ``row_free`` and the packet's header have reached the
       merge, so a partition holds at most three packets. The monitor
       never saw four trailers.
   * - partition 105
     - ``sfe_stage.sv`` line 173, ``!test_mode`` stuck at 1 on the staging
       memories' enables
     - It matters only while test_mode is 1, a static shift mode, and no
       staging memory is accessed in the bench's test-mode window (the
       monitor counted none).
   * - partition 109
     - ``sfe_compact.sv`` line 637, ``trailer_full`` stuck at 1
     - Reachable: a trailer goes into ``u_result`` 4 to 58 times a run in
       six runs. The mutant only delays the filter, and the words leave in
       the same order. The one visible change is a run 28 cycles longer
       (``reset_mc``, 58,911 against 58,883 cycles), and the specification
       bounds no such delay.

Tried and taken out
-------------------

- Top 28, run ``apb``: a refused write with another control word, then a
  scan with rows in all four partitions. It passed on the mutant, which
  showed the spine's behaviour above.
- Partitions 101 and 109, run ``backpressure``: two phases with
  ``res_ready`` held low. A check that each partition took a minimum
  number of rows before the scan stopped failed on the unmutated design,
  because of the header rule above. The drain time of the held packets
  after ``res_ready`` rose was 605 cycles with and without mutant 109.

A bench of the partition alone, as an extra bench of its sign-off
configuration, could drive ``row_`` with ``out_ready`` low and would show
101 and 109. It is not written.

Findings on the way
-------------------

- Packets read back from ``u_result`` left at one word every two cycles
  (54 words in 107 cycles), while those from ``u_rbuf0`` and ``u_rbuf1``
  left at one a cycle. The plan's result path is stated at 128 bits a
  cycle in each lane. This is open.
- ``STATUS.BUSY`` stays 1 until each row's packet header has reached the
  merge, not only until ``row_free``. With ``res_ready`` low it therefore
  stays 1 after every row has been filtered. The interface specification
  defined it by ``row_free`` alone, and now states the header too, as the
  sequencer's buffer reuse has it.
- The ``passthrough`` run enters test mode with scan_en at 0, where the
  shift mode has both at 1.
