Open record's prefix (runs 57 to 63)
====================================

With the open record's store, a record that passed after projected fields
of it had ended in earlier words sent the store's rows as tokens of their
own while S2 to S7 held, ahead of its deciding pass. Such a record cost at
least one extra cycle even when its bits fitted in 128. The open lanes of
every pass now also go into a 128-bit prefix register in S9, and a record
that passes with at most 128 stored bits has its prefix lead the deciding
pass (*Design plan*, Payload of a pass). Two review readings came before
the RTL (review cases 61 to 71). The bench's new run ``long_passing``
fails on the RTL before (commits 5b03195 and f0afe47) and passes on the
new one (commit db53743):

.. list-table::
   :header-rows: 1

   * - ``long_passing`` case, ``LANES`` 8 and 14
     - before
     - after
     - bound
   * - L = 256, a 64-bit field in the first word, every record passing
     - 390 cycles a row
     - 263
     - 264
   * - L = 136, projected and deciding bytes in successive words
     - 500
     - 262
     - 264
   * - ``LANES`` - 1 projected bytes, decided in the next word
     - 390
     - 263
     - 264
   * - 127 and 128 stored bits, L = 256 and 384, and the next record
       opening in the deciding word (L = 320)
     - 308 to 351
     - within 264
     - 264
   * - 128 stored bits ahead of fourteen 64-bit fields (1,024 bits a pass)
     - 511 (``LANES`` 8), 480 (14)
     - 511, 480
     - twice the rule's count and 8

Payloads matched the reference in every case, before and after, with
``out_ready`` high, low and random. The other partition runs, the fifteen
top runs and their figures (``workload`` 252.6 and ``scan_select`` 250.5
bits a cycle) are unchanged.

Layout
------

The RTL went through four trial layouts in a scratch copy before its
commit. The flow starts detailed routing only when setup at global route
is above -30 ps.

- Run 57 (prefix summed as a ninth operand of S7's sums, ``out_`` at
  -min -10 ps): global route -52.4 ps. Hold repair at FF had put a
  buffer of about 47 ps at SS on the ``out_data`` pins, whose registers
  launch before the mean edge at FF and about 40 ps after it at SS.
  Top run 56 asks 22.3 ps at -min of ``out_``, so the budget moved to 0
  ps (commit abeddeb).
- Run 58 (as 57, ``out_`` at -min 0): global route -18.7 ps, at ``out_``
  and S8's sub-pass flag ``s8_over`` (-2.5 ps). Routed, OpenSTA read
  -7.1 ps at ``s8_over`` at SS, the one failing end, through the ninth
  operand's adder level.
- Run 59 (the prefix added to lane 0's term, from registers): placement
  +17.0 ps, but global route -39.2 ps in the lanes' compares and the
  scheduler, whose clock leaves were 48 ps apart, and the repair was taken
  back. Not routed.
- Run 60 (run 59's RTL with each lane's done and closed flags registered
  in S6): global route -22.3 ps (``out_`` ports, ``s8_over`` -2.9 ps).
  Routed with no router violation; OpenSTA reads setup -1.0 ps at
  ``s8_over`` at SS and hold +4.0 ps at FF. Sign-off's slack check on the
  trial's database passed with setup +3.0 ps and hold +4.0 ps. The main
  build of commit db53743 gives the same DEF (b1f2d7ec), and its whole
  sign-off gives SIGNOFF PASS (28 checks, setup +3.0 ps, hold +4.0 ps).
- Top run 61, on run 60's views: sign-off's slack check failed on the
  partition's view, whose timing comes from the flow's extraction, and
  the run was stopped there:

  ::

     FAIL  slack        38 of 39 items passed, 568 s
             fail min_period/func/SS: -0.001115 ns (at least 0), u_part0/clk; 4 of 4 endpoints miss, by 0.00446 ns in all

  Flat timing of runs 60 and 61 failed the same way, setup -1.0 ps at SS
  at ``u_part0/u_compact.s8_over`` to ``u_part3``, TNS -4.2 ps, with every
  path across the partition edge met (setup +47.7 ps, hold +44.2 ps at
  FF).
- Run 62 (commit cfcd8b2): after detailed routing and extraction the
  flow swaps a register that ends a path short of setup at SS to the SLVT
  flavour of its own cell, which shares its footprint, so nothing moves.
  One flop was swapped (``u_compact.s8_over``, SDFHx1 L to SL), and
  OpenSTA reads setup +2.5 ps at SS and hold +4.0 ps at FF. Sign-off in
  the main build of commit 8669563 gives SIGNOFF PASS (28 checks, setup
  +7.4 ps, hold +4.0 ps, drop 0.32% and 0.29%).
- Top run 63, on run 62's views: sign-off's timing passes with setup
  +18.9 ps and hold +11.2 ps, the partition views' clock pins +2.5 ps;
  flat timing passes (setup +2.5 ps at SS, hold +4.0 ps at FF, +47.7 and
  +44.2 ps across the partition edge), and every partition budget covers
  the top. The top's sign-off gives SIGNOFF PASS (30 checks).

Still open on runs 62 and 63: the partition's utilization (56.85% at the
floorplan, 0.35% over the plan's band, since the prefix added 1,880
cells to a frozen outline), the clock skew of both levels against the
plan (36.0 ps in the partition, 39.4 ps at the top), the partition's
Liberty pessimism on ``out_ready`` (16.8 ps at SS), and the top's new
mutant survivors 32 and 98, which reach no port (``mutants.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - global route WNS
     - final setup (OpenSTA, SS)
     - final hold (FF)
     - area (um2)
   * - 55 (before)
     - -12.5
     - +5.0
     - +2.5
     - 15,757
   * - 57
     - -52.4
     - not routed
     -
     - 15,987
   * - 58
     - -18.7
     - -7.1
     - +7.1
     - 15,973
   * - 59
     - -39.2
     - not routed
     -
     - 16,095
   * - 60
     - -22.3
     - -1.0
     - +4.0
     - 16,033
   * - 62
     - -22.3
     - +2.5
     - +4.0
     - 16,033

Synthesis gives 61,406 cells and 13,676 registers against 59,526 and
13,446 before; the review had estimated about 246 um2 of new cells.

Comments and sign-off at commit 5f428e5
---------------------------------------

Two comments still described the store's drain as it was before the
prefix: the S7 hold comment in the compaction and the S2 comment in the
partition said that a passing record with stored field bits sends the
store's rows to S8. Since the prefix that holds only for a record that
passes with more than 128 stored bits. Commit 5f428e5 corrects both and
changes no logic. Synthesis gives the same netlist, and the flow rebuilds
runs 62 and 63 byte for byte.

A first correction of these comments had been made after partition run
62's sign-off, and the top's sign-off then failed ``levels``, which
compares the RTL that the partition's run judged. So both levels were
signed off again on the new commit, the partition first: SIGNOFF PASS at
both, with every figure as before (``signoff_excerpts.rst``).
