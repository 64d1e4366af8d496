Design review
=============

Before any design work the plan was read by engineers who had no part in
it and were given only the specification's requirements and the plan.
Three readings each looked for one kind of failure (ordinary operation,
limits with errors and mode changes, and budgets). They worked concrete
cases through the plan, recomputed its budgets and kept only the faults
they could show with a failing case. The plan was then fixed. Cases 16 to
19 come from a second reading of the fixed plan.

Later findings are kept in the same table. Cases 20 and 21 come from the
first placements of the top, and cases 22 to 29 from the protocol models,
whose counterexamples A to H settled the hand-over and abort rules before
the RTL was written (*Protocol models*, Counterexamples). The fix of case
20 changed the floorplan, and cases 30 to 34 come from a review reading
of the changed plan, made by a reader who was given only the requirements
and the plan. Cases 35 to 39 come from such a reading of the clock
structure of run 41, before its runs. Cases 40 to 47 come from a reading
of the partition pipeline after it was changed to size each pass by the
bits that its records keep (*Design plan*, Payload of a pass), and cases
48 to 53 from a second reading of the fixed text, both made before the
RTL was changed. Cases 54 to 60 come from two readings of the open
record's store (case 44), one on operation and one on budgets, made
before its RTL was written, and cases 61 to 71 from two such readings of
the open record's prefix, which lets a passing record's stored fields
lead its deciding pass (*Design plan*, Payload of a pass).

A finding is serious when its case breaks a requirement or a target in
normal use, and minor otherwise. Every serious finding names a test or run
that would fail without its fix. Run names are those of the top-level
testbench (*Design plan*, Bench runs). A model variant is the protocol
model rebuilt with one rejected choice restored, which ``make model``
expects to fail.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 34 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - 64-bit records, all passing, every column projected, the scan
       delivering about 233 bits a cycle. With one 128-bit result stream
       and a single-port 256-bit buffer, results leave at 128 bits a cycle,
       the 64 Kbit buffer fills in about 600 cycles and the scan settles
       near 126 bits a cycle.
     - serious
     - ``res_`` carries two 128-bit packet lanes under one handshake
       (``res_lane_valid``, ``res_last``), each cut through from one
       partition, with ``u_rbuf0`` and ``u_rbuf1`` as the lanes' overflow
       buffers, drained with read priority. The plan states 128 bits a
       cycle for each lane.
     - bench run ``full_select``
   * - 2
     - The same scan through ``u_result``. A row gives 260 result words,
       each written and read back, so 520 accesses a row on one port hold
       the filter to 0.49 words a cycle, and the packet is longer than the
       256-word buffer.
     - serious
     - The packer feeds ``out_`` directly while ``u_result`` is empty and
       ``out_ready`` is high. ``u_result`` takes only the overflow, and the
       filter stalls while it drains.
     - bench run ``full_select``
   * - 3
     - Two banks of 100 rows at DDR5-5600 (tRCD = tRP = 23, tRFC1 = 413,
       tREFI = 5,460 core cycles). Row switches alone give 233.6 bits a
       cycle, and a refresh hand-over every tREFI brings it to about 215,
       below the goal of 230.
     - serious
     - The figure counts cycles in which the engine owns the DFI. The
       workload scans four banks in four bank groups on each subchannel
       with a hand-over every tREFI, and the sequencer activates the next
       row ahead into a partition's freed second buffer, which hides the
       row switch. The estimate is about 234.
     - bench run ``workload``
   * - 4
     - A spine register added later to the upper pair only gives one pair
       5 cycles and the other 6 behind one sequencer window, so reads count
       as landed a cycle early.
     - minor
     - R3 stands at each pair now. Every partition sees 6 cycles, and the
       window is sized to them.
     - sequencer model in ``make model``, bench run ``workload``
   * - 5
     - x4 devices give an 8 KB subchannel row of 512 words, twice a staging
       SRAM.
     - minor
     - The plan states x8 devices, so a row is 256 words.
     - every bench run (the PHY model has 4 KB rows)
   * - 6
     - No scan running, a RD on ``mc_dfi_*`` at edge n and ``rst_n``
       asserted before edge n+1. The command register loads its idle value
       and the RD is lost. During a scan, ``mc_scan_req`` falls with four
       banks open and the engine's reads still return on
       ``mc_dfi_rddata_valid``.
     - serious
     - The pass-through and the ownership state are reset only by
       ``mc_rst_n``. After an engine reset during a scan the recovery
       precharges all banks, waits for the returns in flight and only then
       releases the DFI (see 18).
     - bench run ``reset_engine``
   * - 7
     - The controller issues REFab at cycle m and grants at m+1, and the
       engine's ACT reaches the PHY about 3 cycles after the REF against a
       tRFC of 413. On release the controller's REF can follow the engine's
       last PRE by 4 to 6 nCK against a tRP of about 45 nCK.
     - serious
     - The hand-over point includes tRP, tRTP and tRFC elapsed since the
       giving side's last command. The engine waits ``T_RP`` before it
       releases and ``T_GRANT`` before its first ACT. The PHY model checks
       DDR5 timing across owners, and the Murphi hand-over model carries
       the settling.
     - bench run ``handover``, hand-over model in ``make model``
   * - 8
     - The controller has no clock for its side of ``mc_`` and ``res_``
       but a divider of its own on ``ck_ref``. That divider can start on
       either edge, 357 ps apart, so one power-up phase misses the 394 ps
       window.
     - serious
     - ``ctrl_clk`` forwards ``clk_core`` at the notch west edge, balanced
       to the mean register arrival, and carries ``scan_clk`` in shift.
     - the top's placement timing run, with ``ctrl_clk`` as a generated
       clock and the ``mc_`` and ``res_`` budgets timed on the placed top
   * - 9
     - The PHY's single 260 ps output arc is also its minimum at FF, so
       hold into R0 shows about 250 ps of margin that nothing guarantees.
     - minor
     - The fast view lets the PHY outputs change 0 ps after ``dfi_clk``,
       and hold at R0 is fixed against that.
     - hold at the fast corner in the top's sign-off
   * - 10
     - The command registers are scan flops and ``dfi_clk`` runs on
       ``scan_clk`` in shift, so every shift cycle toggles ``dfi_cs_n``.
     - minor
     - The command outputs to the PHY are held at deselect while
       test_mode is 1.
     - the scan shift simulation
   * - 11
     - A 140 x 135 um partition less the SRAMs with 2 um halos leaves
       13,430 um2, and 56% of it is 7,521 um2, or 0.118 um2 a cell. About
       8,100 scan flops take 2,955 um2 and the rest at 0.10 um2 bring the
       cells to 8,540 um2, 64% before taps, the clock tree and hold
       buffers.
     - serious
     - About 150 x 140 um as the first outline, redone from the first
       synthesis at 56%. The plan states the utilization we count, and
       that sign-off's figure, which counts the macros, reads higher.
     - the flow's floorplan check
   * - 12
     - A 30 um spine holds registers and selects of about 175 um2, and
       above the upper pair's pins nothing runs in it. It is a near-empty
       channel over the 10 um limit.
     - serious
     - The spine is 10 um wide and holds only registers and repeaters. Its
       long vertical buses were to run on M7 over the partition columns,
       which the placed top does not bear out (see 20).
     - the flow's floorplan check
   * - 13
     - With ``cells`` at 128,000, synthesis may put 192,000 cells in a
       partition, above the roughly 110,000 that sign-off can take in one
       level on our machines.
     - minor
     - No change. The locked value is a ceiling at twice each level's
       estimate, because synthesis settings alone move the count by half.
       The cell count of every synthesis is recorded and watched against
       that reach.
     - the size check, and the cell counts in runs/
   * - 14
     - An obstruction over M1 to M7 on the whole PHY outline covers its M7
       supply pins and every north-edge signal pin. The grid cannot reach
       the 70 mW supply and the DFI pins cannot be routed.
     - serious
     - The obstruction is cut back around every pin shape, supply pins
       included.
     - the PHY view check, and the top's placement and grid with the PHY
       LEF reached at every pin
   * - 15
     - Partition -min budgets taken from the upper pair leave the lower
       pair's wires about 180 um shorter, some 60 ps at FF.
     - minor
     - The -max budgets come from the farthest instance and the -min
       budgets from the nearest. With R3 at each pair's pins the two differ
       little.
     - flat timing across both levels at the fast corner
   * - 16
     - ``rst_n`` asserted asynchronously just before a clock edge clears
       some of the sequencer's command bits in time for the command
       register and not others. A RD (CA[4:0] = 11101) can reach the PHY
       with only CA4 cleared, which the DRAM takes as a WR (01101).
     - serious
     - Assertion is made synchronous by two plain ``clk_core`` stages
       behind the synchronizer (``sfe_reset_sync``), and the minimum reset
       length counts them.
     - bench run ``reset_engine``
   * - 17
     - ``mc_rst_n`` alone during a scan gave the DFI back to the controller
       but left the sequencer's read tags, bank state and queue. At the
       next grant the stale tags steered new data into the wrong buffers.
     - serious
     - ``mc_rst_n`` aborts the scan. Tags, bank state and queue are
       dropped, later returns are discarded, every partial row is closed
       and its packet flagged ``aborted``, and ``EVENTS.ABORT`` is set.
     - bench run ``reset_mc``
   * - 18
     - ``rst_n`` held low during a scan kept the sequencer in reset, so it
       could neither precharge nor release the DFI. The controller was
       locked out and refresh stopped.
     - serious
     - The recovery lives in the DFI multiplexer on ``mc_rst_n`` and is
       started by the engine reset. It waits tRAS, tRTP and the read
       returns, sends PREab, waits tRP and releases, using its own copies
       of the timings, which only ``mc_rst_n`` resets.
     - bench run ``reset_engine`` (long hold)
   * - 19
     - A program or timing write meant for the next descriptor, made while
       a scan ran, changed the running scan from the next word on.
     - serious
     - Program and timing writes are refused with ``apb_pslverr`` while
       ``BUSY`` is 1, and ``BUSY`` is in ``STATUS``.
     - bench run ``apb``
   * - 20
     - The placed top with its 10 um spine (runs 7 to 19). About 1,175
       nets cross the spine just above the band, and 814 to 964 at the
       lower pair's pins, against 643 vertical tracks on M3, M5 and M7
       inside it (run 17). The partitions block every horizontal layer
       beside the spine, so the buses cannot move onto M7 over the
       partitions, and the router leaves that M7 nearly empty. Global
       routing ends with 10,714 tracks of overflow in run 17 and 12,938 in
       run 19.
     - serious
     - Every partition pin moves to the partition's south edge, next to
       the spine, so the lower pair's pins face the band and its wires
       never enter the spine. The upper pair's pins face the channel
       between the pairs, which grows from 6 to 10 um and holds rows for
       that pair's registers. The spine holds no cells, and the upper
       pair's wires run down it or down M7 over the lower pair's columns,
       turning in the channel and the band. About 635 to 718 nets then
       cross the lower pair's height, and global routing ends with 2
       tracks of overflow (run 24).
     - the top's global route runs 17, 19 and 24 (*Spine congestion at the
       top*)
   * - 21
     - The first top placement put the spine's registers at its foot,
       below the lower pair, and one register drove the reset of all four
       partitions. The worst ``row_`` path to ``u_part2`` crossed the lower
       pair through five gates, and the partition's -max budgets came out
       two to five times the estimates.
     - minor
     - Each pair has its own spine registers and partition reset register,
       and each subchannel feeds one pair, so R3 selects nothing. In the
       full spine of case 20 the placer still keeps them off the pins, and
       the budgets measured on run 17 are 1.4 to 7 times the estimates.
       The partition meets setup with them at placement.
     - the port budgets measured on the placed top and the partition's
       placement with them (runs 17 to 19), flat timing across both levels
   * - 22
     - Counterexample A. The controller grants while the data of its last
       RD is still returning. The engine owns the DFI from the next cycle,
       ``mc_dfi_rddata_valid`` is held at 0, and the controller's last word
       is lost.
     - serious
     - The controller grants only after the data of its last RD has
       returned (*Interface*, DFI ownership).
     - bench run ``handover``, model variant ``GRANT_WITHOUT_READS``
   * - 23
     - Counterexample B. REFab, a grant one cycle later and ``rst_n`` in
       the ``T_GRANT`` wait. The recovery's PREab reaches the DRAM 3 cycles
       after the REFab, inside tRFC.
     - serious
     - The recovery sends PREab only if the engine has issued an ACT since
       it took the DFI. Otherwise it drops ``mc_scan_req`` at once and
       sends nothing.
     - bench run ``reset_engine``, model variant
       ``RECOVERY_ONLY_AFTER_ACT``
   * - 24
     - Counterexample C. With a release wait of the read latency after the
       engine's last RD, the last word of its last burst reaches the
       controller after the release.
     - serious
     - The engine waits ``T_RL`` + 6 after its last RD, counted from the
       cycle in which the RD leaves the sequencer, and the mask at R0 uses
       the ownership register in the cycle of R0's output.
     - bench run ``handover`` at ``T_RL`` 23 and 63, model variant
       ``RETURN_MARGIN``
   * - 25
     - Counterexample D. An ``mc_rst_n`` shorter than the read latency
       plus the burst lets the last word of an engine RD reach the
       controller after its reset, and lets the controller's PREab fall
       inside tRFC of a REFab sent just before the reset.
     - serious
     - ``mc_rst_n`` lasts at least 72 cycles, not 64. After it the
       controller sends PREab first and keeps tRFC of its own last REFab.
     - bench run ``reset_mc`` (``T_RL`` 63, a reset of exactly 72 cycles),
       model variant ``MC_RESET_CYCLES``
   * - 26
     - Counterexample E. A row counted complete at its last RD. An abort
       while that RD's data is in the PHY drops the tag and discards the
       data, no closing word is sent, and the buffer never reaches its
       filter, so ``BUSY`` stays 1.
     - serious
     - A row is complete when the tag of its last burst has been popped.
       An abort closes every row given to a partition and not complete,
       rows with no RD yet included.
     - bench run ``reset_mc``, model variant ``COMPLETE_AT_POP``
   * - 27
     - Counterexample F. A closing word written straight into the partition
       overtakes a data word still in the spine, which then lands in a
       buffer that is already being filtered.
     - serious
     - Closing words enter the read path at the tag FIFO, behind every word
       already popped, with ``row_last`` and the row's last word address.
     - bench run ``reset_mc`` (an abort in each of the six cycles after
       data reaches R0), model variant ``CLOSE_THROUGH_SPINE``
   * - 28
     - Counterexample G. The abort returns the credits of complete rows
       while a word for one of their buffers is still in the spine. The
       buffer is given a new row under the late word.
     - serious
     - ``mc_rst_n`` leaves the credit and buffer tables alone. Only a
       ``row_free`` pulse returns a credit.
     - bench run ``reset_mc`` (two aborts with ``res_ready`` low), model
       variant ``CREDITS_KEPT_ON_ABORT``
   * - 29
     - Counterexample H. The sequencer leaves its abort state with the
       closing word, and a return that arrives later finds no tag.
     - serious
     - Every return in the ``T_RL`` + 6 cycles after an abort is
       discarded, the first RD after it waits for a new grant, and a
       return without a tag outside that window is asserted in the RTL.
     - bench run ``reset_mc`` (``T_RL`` 63, an abort in the cycle after a
       RD), model variant ``RESTART_AFTER_WINDOW``
   * - 30
     - A mirrored partition's M5 pins fall on the top's tracks only when
       the partition's width leaves 0.024 um over a multiple of the M5
       pitch. Widths are whole sites, so one outline in eight works: the
       ``LANES`` = 9 outline (166.86 um) would put every pin of ``u_part1``
       and ``u_part3`` a quarter pitch off its track.
     - minor
     - The east column's x is derived from the width so that the mirrored
       pins land on tracks for any outline, and the floorplan check tests
       every partition pin against the top's M5 tracks.
     - floorplan check (seen to fail with ``u_part1`` moved 24 nm)
   * - 31
     - Every flop but the synchronizer stages is on a chain, so the
       pass-through register behind ``dfi_reset_n`` shifts too. A load of
       random data pulses the DRAM's RESET_n low on about half the shift
       cycles, and the DRAM loses its mode registers and training.
     - minor
     - While ``test_mode`` is 1, ``dfi_reset_n`` is held high and every
       ``dfi_wrdata_en`` low, beside every ``dfi_cs_n`` high.
     - scan shift simulation of the top, which checks all three in shift
   * - 32
     - The read path table put R3 in the spine, which holds no cells.
     - minor
     - The table places R3 under each pair's pins, in the band or the
       channel.
     - read latency check on the final netlists (``make targets``)
   * - 33
     - The placed die is 356.40 x 507.60 um, so the east and north margins
       are 7.94 um, not the 8 um that the sizing rule states.
     - minor
     - The plan states the grid's rounding.
     - floorplan check
   * - 34
     - The first-estimate height of 475 um follows the 6 um channel, not
       the 10 um of the rule as now written (481.5 um).
     - minor
     - The plan marks that column as made with the 6 um channel.
     - none needed
   * - 35
     - The trunk's span from the band to the channel between the pairs
       crosses the spine, which has no rows: 148.5 um without a buffer,
       2.3 times the plan's own 65 um step, on the wire that clocks two
       partitions.
     - serious
     - The span is one planned wire between two BUFx16f cells, held to M6
       and M7. Its extracted delay came about 20 ps over the global
       route's estimate at FF (run 41b), so the flow repairs hold again
       on the extracted wires after detailed routing. A buffer site in
       the spine is not made.
     - run 42: sign-off's slack check passes in both modes at every
       corner
   * - 36
     - The lower pair's ``clk`` pins arrive about 15 ps before the upper
       pair's, while one set of partition budgets serves both pairs.
     - serious
     - After the tree, the lower pair's buffer takes the size whose
       arrival comes nearest the upper pair's (BUFx4, 1.7 ps apart on
       estimated wires).
     - run 42: flat timing across each instance (setup +16.8 to +71.9
       ps, hold +20.5 ps at FF)
   * - 37
     - In shift, ``scan_clk`` reaches the core clock mux, now at the PHY's
       pin, over about 300 um from the west edge, and the builder does
       not buffer that net.
     - serious
     - The leg gets a BUFx16f every 65 um or less, from the mux back to
       the port (four buffers on 208 um).
     - run 42: sign-off's electrical and clocks checks, scan shift
       simulation
   * - 38
     - ``ctrl_clk`` leaves one buffer stage after the leaf that feeds it,
       so up to about 47 ps after the mean arrival that the port budgets
       count from.
     - minor
     - Not fixed. On the routed top of run 42 ``ctrl_clk`` leaves 31.5 ps
       after the mean at SS. The integration notes give the figure and
       the share of the controller's budget that it takes. Feeding the
       buffer from a level above the leaves is open.
     - ``ctrl_clk`` against the mean in sta on the routed top
   * - 39
     - The top's skew target of 36 ps is not 5% of the 714 ps period
       (35.7 ps), so a tree built to it can fail sign-off's bound on port
       registers.
     - minor
     - The target is 35.7 ps in the plan and in ``make targets``.
     - ``make targets``

   * - 40
     - An open record's fields go to the packer before its decision, but
       the plan did not say where they wait. With L = 512, a record that
       opens at bit 65 completes payload word 0, which can leave on
       ``out_`` before the record fails three words later.
     - serious
     - The plan states the commit point that the packer keeps: words
       from the placeholder's word on stay uncommitted in the result
       queue, only committed words reach ``out_`` or ``u_result``, and a
       failing record drops them with their credits. The store of case
       44 later kept an open record's bits out of the packer altogether.
     - bench runs ``fields`` and ``full_select``
   * - 41
     - A sub-pass of an open record waits in S8 for a credit while the
       credits are held by the record's uncommitted words and by the
       passes frozen in S2 to S7, the deciding pass among them: deadlock.
     - serious
     - Credits are taken in S8, so frozen passes hold none. An open
       record holds at most eight words of the 13 credits, and the rest
       return through S9 to S11.
     - partition bench runs ``overflow`` and ``stalls``
   * - 42
     - A hold summed from the lanes' kept lengths and fanned out to every
       register of S2 to S7 in one cycle misses 714 ps by 150 to 250 ps.
     - serious
     - S7 registers whether the pass exceeds 128 bits, and each sub-pass
       registers whether another follows. The hold is an AND of those
       registers, S8's valid bit and the credit count, and the wide
       registers take it at their clock gates.
     - the partition's setup at SS in sign-off
   * - 43
     - The last sub-pass waiting for a credit is not held, and the
       scheduler and S8 draw on one credit count, so a word is lost or
       the queue overruns when ``out_ready`` has run the credits down.
     - serious
     - Only S8 takes credits, and the hold covers the wait.
     - partition bench run ``overflow``, bench run ``backpressure``
   * - 44
     - A record longer than a word still costs crossbar cycles for the
       projected fields that end in a word before its decision, even when
       it fails. With L = 256 and eight 64-bit projected columns ending in
       word 0, every record takes six cycles and a row 768.
     - serious
     - The lanes of a record still open at the end of a pass go into the
       open record's store (15 entries), not the crossbar. A failing
       record adds its pass bit in front of its deciding pass, and a
       passing one sends the store's rows ahead of it (since case 61 only
       past 128 stored bits, the prefix serving the rest). The packer no
       longer takes bits back. Cases 54 to 60 come from the reading of
       this change.
     - partition bench run ``long_records``
   * - 45
     - Which lane carries a pass bit, and which sub-pass records a
       placeholder, was not stated, so a record whose column 0 ends in a
       later word could get two.
     - minor
     - The column 0 lane carries the pass bit, and only its sub-pass
       records a placeholder.
     - bench run ``fields``
   * - 46
     - The plan did not list what the hold freezes (staging read, the
       open record's terms, the token order).
     - minor
     - The plan lists the registers held. The staging reader only fills
       its three-word prefetch queue and needs no hold, and tokens keep
       their order, so a flush and trailer follow the last sub-pass.
     - partition bench runs for the throughput cases
   * - 47
     - Muxes in front of every held register could push the partition
       over the floorplan check's 60% utilization, and a hold from
       registers that reset leaves unknown values in the four-state run.
     - minor
     - The wide registers hold at their clock gates, and the bit limit's
       tables leave the scheduler. The hold is qualified by S8's valid
       bit, which resets.
     - floorplan check, four-state simulation
   * - 48
     - Passes held in S3 to S7 without a credit could run after the
       program changed, if ``row_free`` came when the reader fetched word
       255.
     - minor
     - None needed: ``row_free`` pulses when the trailer leaves the
       packer, after every pass of the row. The plan now says so.
     - bench run ``apb``
   * - 49
     - The take-back did not say what happens to the placeholder's own
       word. Dropping it loses the earlier records' bits, and keeping it
       and appending spends a second credit for one word.
     - serious
     - The plan states what the packer does: the placeholder's word and
       every later one are dropped with their credits, the bits below the
       placeholder come back from a copy taken when it was written, and
       S9 returns the fill level. The store of case 44 later removed the
       placeholder, so no bit is taken back.
     - bench run ``fields``, partition bench run ``open_records``
   * - 50
     - The interface's throughput rule called a record undecided when it
       went on into the next word, the plan when its last column had not
       come. With L = 136 and both columns in word 0 they differ.
     - minor
     - The rule now counts a record as undecided when its last column
       ends in a later word.
     - none needed
   * - 51
     - A program whose last column ends past the record leaves a record
       open for ever, so the partition, a ``res_`` lane and ``BUSY`` stay
       held until ``rst_n``.
     - minor
     - The interface says that an invalid program can stop a partition
       until ``rst_n``.
     - none needed
   * - 52
     - The change was not costed against the frozen outline, whose
       floorplan check leaves little room.
     - minor
     - The trial synthesis gave 2,646 fewer cells and 750 fewer
       registers, because the bit limit's tables left the scheduler. On
       the frozen outline the partition then reads 53.09% at the
       floorplan, under the plan's 56%, which stays open.
     - floorplan check, ``make targets`` (utilization)
   * - 53
     - No bench run takes an open record through split passes with the
       credits run down, pass or fail.
     - minor
     - Partition bench run ``open_records``: long records with many
       projected fields, passing and failing, with ``out_ready`` low and
       random.
     - partition bench run ``open_records``
   * - 54
     - The interface's throughput rule counted a stored record's bits both
       in its deciding word and ahead of it, and promised one cycle where
       the store's rows take more. With L = 256 and two 8-bit projected
       columns ending in different words, every record passing, the rule
       gave 264 cycles a row and the plan 384.
     - serious
     - The rule put a passing record's pass bit with its stored fields
       and gave their rows' cost. Since the prefix (case 61) it counts a
       record's bits in the word where its last column ends.
     - partition bench run ``long_records``
   * - 55
     - The plan did not say what a store row brings into S8 (its flag that
       another sub-pass follows, its offsets, the banks of a partly filled
       row), so a 129-bit row could lose its second sub-pass and stale
       banks could reach the payload.
     - minor
     - A row's lengths pass through S7's sums like a pass's, which give
       its offsets, total and flag, and banks at or above the entry count
       enter with length 0.
     - partition bench run ``long_records``
   * - 56
     - No reset was stated for the payload path's control registers, and
       a credit count above 13 after scan shift would overrun the queue.
     - minor
     - The plan lists the registers that reset with ``rst_n``.
     - four-state simulation, bench runs ``reset_engine`` and
       ``reset_random``
   * - 57
     - Offsets summed in S7 and written through the rotator into the store
       take about 1,015 ps at RVT on 714 ps, and a row's end and flag more.
     - serious
     - The store keeps lengths, not offsets, the rows go through S7's
       existing adders behind a mux, and S6 registers the first open lane
       so that the rotation comes from registers.
     - the partition's setup at SS in sign-off
   * - 58
     - "Banks at or above the entry count" left row 1's banks 2 to 7 in
       play with ten stored columns, so up to 384 stale bits could enter
       a packet.
     - serious
     - Bank ``b`` of row ``r`` is empty when ``r * LANES + b`` is not
       below the entry count.
     - partition bench run ``long_records`` (14 stored columns)
   * - 59
     - The store was not costed against the frozen outline. About 4,600
       cells at ``LANES`` = 8 would take the floorplan figure from 53.1%
       to about 57.4%, before the removed take-back is counted, and 28
       slots at ``LANES`` = 14 where 15 are needed.
     - minor
     - Only 15 entries are built. Synthesis gives 1,505 cells more than
       before the store, far below the estimate, and the partition reads
       55.23% at the floorplan (*Partition area*).
     - ``make targets`` (utilization), floorplan check
   * - 60
     - The throughput rule gave only lower bounds for the store's rows, so
       the bench could not check their rate.
     - minor
     - The rule gave each row's sub-passes exactly. Since the prefix,
       rows are sent only for a record that adds more than 128 bits, and
       the rule gives a lower bound there.
     - partition bench run ``long_records``
   * - 61
     - The prefix was to be added to lane 0's length, so with 128 stored bits
       and a 64-bit deciding field lane 0 was 192 bits long and no
       sub-pass could take it, and with ``P`` = 100 lane 1 would start at
       ``2P`` plus lane 0's width.
     - serious
     - The prefix is a lane of its own ahead of lane 0, with offset 0 and
       length ``P``, and S8 gives lane 0 the offset ``P``. Offsets in a
       sub-pass count from its first bit.
     - partition bench run ``long_passing``
   * - 62
     - With a full prefix a pass keeps up to ``65 LANES + 127`` bits: 1,024
       at ``LANES`` = 14 with 128 stored bits and fourteen 64-bit deciding
       fields, past the old 10-bit sums, so lane 13's end wraps to 0.
     - serious
     - Sums, offsets and ends are ``ceil(log2(65 LANES + 129))`` bits
       wide (11 at ``LANES`` = 14).
     - partition bench run ``long_passing`` at ``LANES`` 14
   * - 63
     - About 246 um2 of new cells at ``LANES`` = 8 would take the floorplan
       figure from 55.23% to about 56.6%, above the band, with the outline
       frozen.
     - serious
     - None in the plan. The partition's synthesis and floorplan give the
       figure (*Partition area*).
     - ``make targets`` (utilization)
   * - 64
     - The plan did not say when S7's own registers change while S8 holds
       S7, so a pass held for a credit could write the store and the fill
       level twice.
     - minor
     - They change only at the edge where S7's pass or a store row enters
       S8.
     - partition bench runs ``open_records``, ``long_passing`` (``out_ready`` low)
   * - 65
     - The plan did not say where a drained row's fields enter the data
       path, so the next record's lanes, written at the same edge, could
       replace them.
     - minor
     - A row's fields are selected into S8's lane data registers as the row
       enters S8.
     - partition bench run ``open_records``
   * - 66
     - The reset list left out the valid bits of S9 to S11, the packer's
       fill level and the queues' pointers.
     - minor
     - The list names them.
     - four-state simulation, bench runs ``reset_engine`` and ``reset_random``
   * - 67
     - The throughput rule held only while ``out_ready`` is high and the
       result buffer is empty, since the filter stalls while it drains.
     - minor
     - The interface states the condition.
     - partition bench run ``overflow``
   * - 68
     - An 8-bit fill level recomputed each pass could wrap past 256 and
       clear its flag, so a prefix of 264 stored bits would be used as 8.
     - minor
     - The flag stays set until the prefix is emptied.
     - partition bench run ``open_records`` (959 stored bits)
   * - 69
     - Adding ``P`` to lane 0's length put an adder ahead of the late
       record pass select, about 50 ps on S7's path.
     - minor
     - ``P`` is added to lane 0's term from registers, under the
       registered flag that the record passes, so the term needs no late
       select. A trial layout with ``P`` as one more operand of the sums
       missed setup by 7.1 ps at S8's sub-pass flag.
     - the partition's setup at SS in sign-off
   * - 70
     - Each lane's shifted segment now loads two OR trees in the crossbar's
       crowded area, about one gate level against 9.3 ps of slack.
     - minor
     - The plan budgets one gate level in S9.
     - the partition's setup at SS in sign-off
   * - 71
     - The hold was said to come from the drain's row count, which needs
       the entry count to tell the last row.
     - minor
     - The hold uses the drain's registered flag that its last row has
       entered S8.
     - partition bench run ``open_records``

The fourteen runs of the top's bench, the seven of the partition's and its
three rate runs at ``LANES`` 14 pass, both models and all their variants behave
as stated, and the floorplan check and the top's global route have run on
the placed design. On run 42 the scan shift simulation passes (cases 10
and 31), and the top's sign-off passes hold at the fast corner in both
modes (case 9). Flat timing across both levels passes on run 42 (cases
15, 21 and 36): every path across the partition edge meets setup and
hold, the scan paths into ``u_part2`` among them. On runs 49 and 50,
after the pass split, the partition's and the top's sign-off pass their
setup at SS (cases 42 and 43), and flat timing passes again. On
partition run 53, after the open record's store, the partition's sign-off
passes its setup at SS (case 57), and its synthesis gives 59,526 cells,
55.23% at the floorplan against the plan's band of 55.5% to 56.5% (case
59). On partition run 62, after the open record's prefix, the bench run
``long_passing`` passes at ``LANES`` 8 and 14 (cases 61 and 62), the
partition's sign-off passes its setup at SS with 7.4 ps to spare (cases
69 and 70), and its synthesis gives 61,406 cells, 56.85% at the
floorplan, 0.35% over the band (case 63).
