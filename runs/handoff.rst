Hand-off views
==============

Views of runs 62 and 63
-----------------------

``make handoff``, ``make check-handoff`` and ``make check-handoff-fails``
ran in the main build of commit 8669563 on the final databases of the
partition (run 62, sha256 ``ad5498ad04fc...``) and the top (run 63,
``f6743ebfa0eb...``). Fifteen of the 18 checks pass, and the 16 planted faults
fail as they should. The partition's Liberty views are pessimistic on one
arc, ``out_ready``'s setup, by more than the check's 5 ps. The views come
from the layout tool's timer, which credits no clock reconvergence on
port paths that count from a register's clock pin, and ``out_ready``'s
input delay counts from the partition's reference register. That is the
likely cause, not yet traced. Partition run 60's views failed the same
way (16.78 ps), before the flop at the end of S7's sums changed flavour.

.. code-block:: text

   check sfe_part/liberty_ss: FAIL, 1 faults, 1264 arcs at 316 ports within 5 ps, worst +16.78 ps (out_ready setup rise) [146 s]
   check sfe_part/liberty_tt: FAIL, 1 faults, 1264 arcs at 316 ports within 5 ps, worst +10.23 ps (out_ready setup rise) [135 s]
   check sfe_part/liberty_ff: FAIL, 1 faults, 1264 arcs at 316 ports within 5 ps, worst +8.69 ps (out_ready setup rise) [130 s]
     out_ready setup rise: view 202.92 ps, layout 186.14 ps, +16.78 ps, pessimistic
   check-handoff: 3 of 18 checks failed, logs in build/handoff/check
   check-handoff-fails: 0 of 16 cases not as expected, logs in build/handoff/bad

Views of runs 55 and 56
-----------------------

``make handoff``, ``make check-handoff`` and ``make check-handoff-fails``
ran in the main build of commit 7c776e6 on the final databases of the
partition (run 55, sha256 ``b39dfd48b94b...``) and the top (run 56,
``d90b8ed89971...``). Every one of the 18 checks passes, and the 16 planted faults
fail as they should:

.. code-block:: text

   check sfe_part/liberty_ss: PASS, 1264 arcs at 316 ports within 5 ps, worst -0.77 ps (out_last clock_to_output_min rise) [112 s]
   check sfe_part/liberty_tt: PASS, 1264 arcs at 316 ports within 5 ps, worst -0.54 ps (out_last clock_to_output_min rise) [135 s]
   check sfe_part/liberty_ff: PASS, 1264 arcs at 316 ports within 5 ps, worst -0.44 ps (out_last clock_to_output_min fall) [119 s]
   check-handoff: 0 of 18 checks failed, logs in build/handoff/check
   check-handoff-fails: 0 of 16 cases not as expected, logs in build/handoff/bad

Views of runs 49 and 50
-----------------------

``make handoff``, ``make check-handoff`` and ``make check-handoff-fails``
ran in the main build of commit 40b820b on the final databases of the
partition (run 49, sha256 ``b499080cca51...``) and the top (run 50,
``bb28f1c7fb06...``). Every one of the 18 checks passes, and the 16
planted faults fail as they should:

.. code-block:: text

   check sfe_part/liberty_ss: PASS, 1264 arcs at 316 ports within 5 ps, worst +2.98 ps (out_ready setup fall) [95 s]
   check sfe_part/liberty_tt: PASS, 1264 arcs at 316 ports within 5 ps, worst +1.86 ps (out_ready setup fall) [91 s]
   check sfe_part/liberty_ff: PASS, 1264 arcs at 316 ports within 5 ps, worst +1.25 ps (out_ready setup fall) [89 s]
   check-handoff: 0 of 18 checks failed, logs in build/handoff/check
   liberty_setup_later: fails as it should [7 s]: row_valid setup rise: view -15.83 ps, layout -35.86 ps, +20.03 ps, pessimistic
   check-handoff-fails: 0 of 16 cases not as expected, logs in build/handoff/bad

Views of runs 47 and 48
-----------------------

``make handoff``, ``make check-handoff`` and ``make check-handoff-fails``
ran in the main build of commit 89e479b on the final databases of the
partition (run 47, sha256 ``db81c894520e...``) and the top (run 48,
``ad1e4d0c6f54...``), which the clean clone of that commit rebuilt with
the same hashes. The partition's views now come from the view writer with
the timer's joint-input setting off (``tools/README.rst``). Every one of
the 18 checks passes, the partition's SS Liberty among them:

.. code-block:: text

   check sfe_part/liberty_ss: PASS, 1264 arcs at 316 ports within 5 ps, worst +2.99 ps (out_ready setup fall) [83 s]
   check sfe_part/liberty_tt: PASS, 1264 arcs at 316 ports within 5 ps, worst +1.86 ps (out_ready setup fall) [84 s]
   check sfe_part/liberty_ff: PASS, 1264 arcs at 316 ports within 5 ps, worst +1.25 ps (out_ready setup fall) [83 s]
   check-handoff: 0 of 18 checks failed, logs in build/handoff/check

The 16 planted faults fail as they should:

.. code-block:: text

   liberty_setup_later: fails as it should [6 s]: row_valid setup rise: view -16.90 ps, layout -36.94 ps, +20.04 ps, pessimistic
   netlist_instance_dropped: fails as it should [19 s]: 349774 instances in the netlist, 349773 with supplies
   check-handoff-fails: 0 of 16 cases not as expected, logs in build/handoff/bad

Views of runs 44 and 45
-----------------------

``make handoff``, ``make check-handoff`` and ``make check-handoff-fails``
ran in the clean clone of commit a50d0d4 (*Sign-off from a clean
checkout*), after its builds and beside the top's sign-off, on the final
databases of the partition (run 44, sha256 ``feb75160345a...``) and the
top (run 45, ``567b410ea07a...``). They took 2.2, 15.9 and 4.7 minutes.
17 of the 18 checks pass, and the partition's SS Liberty fails:

.. code-block:: text

   out_ready hold fall: view 137.40 ps, layout 131.54 ps, +5.86 ps, pessimistic
   out_ready hold rise: view 138.62 ps, layout 132.01 ps, +6.61 ps, pessimistic
   check sfe_part/liberty_ss: FAIL, 2 faults, 1264 arcs at 316 ports within 5 ps, worst +6.61 ps (out_ready hold rise) [177 s]
   check sfe_part/liberty_tt: PASS, 1264 arcs at 316 ports within 5 ps, worst +4.10 ps (out_ready hold rise) [177 s]
   check sfe_part/liberty_ff: PASS, 1264 arcs at 316 ports within 5 ps, worst +3.64 ps (out_ready setup fall) [182 s]
   check-handoff: 1 of 18 checks failed, logs in build/handoff/check

This is the difference that run 35 showed at 10.8 ps and run 41 did not.
The views are written with the layout tool's default of taking a gate's
inputs that carry one signal as switching together (``tools/README.rst``),
and the check's timer takes one input at a time. To confirm the cause we
wrote the SS view of run 44 once more in a scratch folder, with the same
script and that setting turned off after the timing set-up, and ran the
same check on it against the same layout arcs:

.. code-block:: text

   check sfe_part/liberty_ss: PASS, 1264 arcs at 316 ports within 5 ps, worst +4.18 ps (out_ready setup fall) [179 s]

The fix belongs in the view writer, but it changes the committed abstract
that the top is built and signed off with, so it needs the top built
again and both sign-off runs redone. It stays open in
``signoff/pending`` until then. The arc is pessimistic, so the top's hold
repair and its sign-off at ``out_ready`` see 6.6 ps more than the
partition needs, which errs on the safe side. Flat timing times the
partition's own netlist and is not affected. TT and FF were not written
again with the setting off.

The 16 planted faults of ``make check-handoff-fails`` fail as they
should on these views, for example:

.. code-block:: text

   liberty_setup_later: fails as it should [14 s]: row_valid setup rise: view -10.79 ps, layout -30.83 ps, +20.04 ps, pessimistic
   netlist_instance_dropped: fails as it should [37 s]: 336600 instances in the netlist, 336599 with supplies
   check-handoff-fails: 0 of 16 cases not as expected, logs in build/handoff/bad

Views of runs 41 and 43
-----------------------

``make handoff``, ``make check-handoff`` and ``make check-handoff-fails``
ran in the clean clone of release 1.0 (commit b04ed65, *Sign-off from a
clean checkout*), after its builds and beside its sign-off runs, on the
final databases of the partition (run 41, rebuilt byte for byte, sha256
``4c95816be0ae...``) and the top (run 43, ``aa03bc1b97b0...``). The three
took 23 minutes together. An earlier clone of commit fc4f8fc, whose
databases carry the same hashes, gave the same results. Every one of the
18 checks passes:

.. code-block:: text

   check sfe_part/liberty_ss: PASS, 1264 arcs at 316 ports within 5 ps, worst -0.73 ps (out_data[47] clock_to_output_min rise) [186 s]
   check sfe_part/liberty_tt: PASS, 1264 arcs at 316 ports within 5 ps, worst -0.54 ps (out_data[44] clock_to_output_min rise) [194 s]
   check sfe_part/liberty_ff: PASS, 1264 arcs at 316 ports within 5 ps, worst +0.41 ps (out_data[120] clock_to_output_max rise) [177 s]
   check sfe_top/netlists: PASS, 848768 instances in both and the DEF, supply pins connected 1697532 and 0, ...
   check sfe_top/spef: PASS, sfe_top: 69942 nets in the SPEF, 69940 routed in the DEF, 0 missing, 2 without DEF wires [10 s]
   check manifest: PASS, 20 files listed, each present with its size and sha256 [5 s]
   check-handoff: 0 of 18 checks failed, logs in build/handoff/check

On run 41 every arc agrees within 1 ps, ``out_ready``'s falling hold
included, where run 35's view read it 10.8 ps high. We did not trace the
path on run 41 to show why the difference is gone. The views
are still written with the layout tool's default of taking such inputs
as switching together (``tools/README.rst``), and a later layout can bring
the difference back. The check would then fail again. The partition's
LEF and Liberty in the hand-off are byte for byte the committed abstract
in ``views/``, which the top was built and signed off with.

``make check-handoff-fails`` on these views first missed two of its 16
cases: the checks failed, but the expected words held run 35's figures
(``row_valid``'s setup of -53.63 ps and 334,747 instances). Both patterns
now match the figures of any layout, and the run took 269 s with every
case failing as it should:

.. code-block:: text

   liberty_setup_later: fails as it should [14 s]: row_valid setup rise: view -0.82 ps, layout -20.78 ps, +19.96 ps, pessimistic
   netlist_instance_dropped: fails as it should [35 s]: 336504 instances in the netlist, 336503 with supplies
   check-handoff-fails: 0 of 16 cases not as expected, logs in /work/clean/build/handoff/bad

The sections below describe the first build, on runs 35 and 40.

Both routed levels are handed to chip integration as GDS, a LEF abstract,
Liberty at SS, TT and FF, the final netlist with and without supplies,
SPEF and the SDC of each mode. We built them with ``make handoff`` from
copies of the two final databases of the main build and read each one
back with ``make check-handoff``, on commit 0252319 with a clean tree.

.. list-table::
   :header-rows: 1

   * - level
     - final database (sha256)
     - cells in the DEF
     - nets with wires
   * - ``sfe_part``
     - ``ce8652d554f7...``
     - 334,747
     - 75,307
   * - ``sfe_top``
     - ``3197ec726f72...``
     - 863,508
     - 63,637

The manifest (``build/handoff/manifest.tsv``) holds the full hashes, the
dates of both final stage logs and the size and sha256 of each of the
20 files.

Building the views
------------------

Every session reads the level's final database and runs on 4 threads.
The partition's LEF and its three Liberty views come from the flow's own
partition view script, and they are byte for byte the views that the top
was built with. The netlists are the flow's ``6_final.v``. The SPEF is a
new extraction of the saved database with the kit's one set of rules, so
it serves all three corners. It differs from the flow's ``6_final.spef``
(extracted in the final stage's own session) on 16 nets of the partition
and 6 of the top, the top's scan enable tree among them, in node numbers
and small resistances. Both files hold the same nets.

.. list-table::
   :header-rows: 1

   * - session
     - sfe_part (s)
     - sfe_top (s)
   * - netlists and SPEF
     - 12
     - 11
   * - LEF and SS Liberty
     - 25
     - 19
   * - TT Liberty
     - 32
     - 22
   * - FF Liberty
     - 21
     - 18
   * - SDC, func
     - 7
     - 11
   * - SDC, shift
     - 8
     - 10

``make handoff`` took 212 s from an empty folder on a machine loaded with
other jobs (136 s in an earlier run), and 14 s when nothing had changed,
most of it hashing the databases. A level without a final database stops
it before any session:

.. code-block:: text

   /tmp/emptybuild/sfe_part/6_final.odb is missing: make handoff reads the final layout and never builds it

Three things that the writers put out were mended on the way:

- The SDC named the SS library on all 201 ``set_driving_cell`` lines of
  the partition. Read at FF, the file stopped at the first of them
  (``Error 115: ... library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not
  found``). The name is dropped, so the cell is found at any corner.
- The SDC stated no units. Its figures are ps and fF, and a
  ``set_units -time ps -capacitance fF`` line now says so, so that a
  reader whose first library is in ns is warned instead of reading
  714 ns.
- The top's abstract blocked all 20 layers over its bounding box, the
  notch included, and over its own pins. The blockages are now cut to the
  L and pulled back along each pin band, by 0.3 um on the west edge and
  0.5 um on the notch edges.

.. list-table::
   :header-rows: 1

   * - top abstract
     - blocked in the notch, each layer
     - pin bands left open
   * - as written
     - 25,327 um2
     - none
   * - as handed off
     - 0
     - M4 west edge, M4 and M6 notch west edge, M5 notch north edge

Read-back checks
----------------

Each view is read back once in a fresh session: the netlists in OpenROAD
against the kit's LEF and Liberty, the SDC and the timing in OpenSTA, and
LEF, DEF, SPEF and GDS in Python with KLayout's module. A check that
cannot read its input fails. ``make check-handoff`` took 1,121 s, of
which the partition's Liberty took 627 s and the netlists 246 s. 15 of
its 18 checks pass.

.. list-table::
   :header-rows: 1

   * - check
     - sfe_part
     - sfe_top
   * - LEF: pins, directions and layers against the netlist's ports and
       the DEF's pins, outline against the DEF's die, GDS top cell
     - pass, 347 signal pins on M5, supplies on M6, 165.24 x 148.5 um
     - pass, 1,195 signal pins on M4, M5 and M6, supplies on M9,
       356.4 x 507.6 um with 6 corners, no GDS shape in the notch
   * - netlists: both link, same instances, supplies in one only
     - pass, 334,747 instances, 669,488 supply pins connected
     - pass, 863,508 instances, 1,727,012 supply pins connected
   * - SPEF: every net with wires, design name
     - pass, 75,307 of 75,307
     - pass, 63,637 of 63,637, and 2 port nets without wires
       (``apb_paddr[1:0]``, unread)
   * - SDC, func and shift, each at SS and FF
     - pass, no message, ``clk_core`` 714 ps, ``scan_clk`` 10,000 ps
     - pass, no message, ``ck_ref``, ``clk_core``, ``pclk``,
       ``ctrl_clk`` in func, ``ck_ref``, ``scan_clk``, ``ctrl_clk`` in
       shift
   * - Liberty against the routed layout, SS, TT, FF
     - **fail** at one arc of 1,264, see below
     - not checked
   * - manifest: every file listed with its size and sha256
     - pass, 20 files
     -

The linker drops the supply connections of the SRAMs (6 in the
partition, 4 at the top), whose Liberty has no supply pins. The netlist
check counts them and requires every other supply pin to be connected.

Liberty against the layout
--------------------------

The partition's view is read as the top reads it: as the one cell of a
wrapper netlist, in OpenSTA, under the partition's own constraints
without the port drivers. The routed partition is timed in another
session on its SPEF under the same constraints. In both, the port
budgets and the uncertainty are replaced by zero delays from ``clk``, so
that each slack reads as the arc itself, at 0 ps port slews and the
constraints' 5 fF load, as the view was written. For every ``row_``,
``cfg_``, ``out_ready`` and ``rst_n`` input we take the setup and hold
time for each edge, and for every ``out_`` and ``row_free`` output the
longest and shortest clock-to-output. The tolerance is 5 ps. It lies
below the 8 ps hold uncertainty that the top counts on, and a share of
the arc would allow 20 ps on a 400 ps clock-to-output.

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - clock to output, longest (ps)
     - clock to output, shortest (ps)
   * - SS
     - -0.02 to +0.11
     - -0.23 to +10.81
     - -0.15 to +0.45
     - -0.96 to -0.11
   * - TT
     - -0.01 to +0.09
     - -0.04 to +7.01
     - -0.05 to +0.27
     - -0.63 to -0.09
   * - FF
     - -0.02 to +0.04
     - -0.06 to +5.58
     - -0.13 to +0.20
     - -0.44 to +0.01

The figures are view less layout. One arc is out at every corner:

.. code-block:: text

   out_ready hold fall: view 206.90 ps, layout 196.09 ps, +10.81 ps, pessimistic
   check sfe_part/liberty_ss: FAIL, 1 faults, 1264 arcs at 316 ports within 5 ps, worst +10.81 ps (out_ready hold fall)

Both timers take the same worst hold path from a falling ``out_ready``,
through two AO32 gates, and differ only at those gates: 17.3 ps each in
the layout tool's timer, which wrote the view, and 22.4 ps in OpenSTA.
That timer by default takes inputs of a gate that carry one signal as
switching together, where OpenSTA takes one input at a time. With that
turned off, the layout tool read the path at 196.11 ps, as OpenSTA does,
against 206.90 ps with it on, as the view has it. The view therefore asks
10.8 ps more hold of the top than the partition needs. That costs the top
margin and hides no miss. The check stays as it is, and this arc stands
as a miss until the views are written with that timing off or the top's
reading of the view is settled.

Outside that arc the view matches the layout within 1 ps, the smaller
differences coming from the view's table steps at 5 fF. The view's
delays leave out the partition's 5% on-chip variation and its setup and
hold times include it. Read under the top's derate, as here, they give
the partition's own figures.

Planted faults
--------------

``make check-handoff-fails`` plants each fault in a scratch copy of a
view and needs the view's check to fail on it, with the words given. It
took 295 s, and every case failed as it should.

.. list-table::
   :header-rows: 1

   * - fault planted
     - line that failed
   * - ``row_valid`` setup table 20 ps later (SS Liberty)
     - ``row_valid setup rise: view -53.63 ps, layout -73.70 ps, +20.07 ps, pessimistic``
   * - ``out_valid`` clock-to-output arcs taken out
     - ``out_valid clock_to_output_max rise: 439.87 ps on the layout, no arc in the view``
   * - ``row_valid`` moved to M4 in the LEF
     - ``pin row_valid on ['M4'] in the LEF and ['M5'] in the DEF``
   * - LEF ``SIZE`` 0.054 um wider
     - ``LEF SIZE 165.294 x 148.5 differs from the die 165.24 x 148.5``
   * - top's M5 blocked over the whole bounding box again
     - ``M5 blocked outside the die, 25327.21 um2 from (213840,0;356400,177660)``
   * - a 1 um square 0.26 um east of the partition's die in its GDS
     - ``GDS top cell spans (0,0;166.5,148.5), LEF SIZE 165.24 x 148.5``
   * - a 1 um square in the top's notch in its GDS
     - ``GDS has 1 shapes outside the die polygon``
   * - last cell left out of the netlist with supplies
     - ``334747 instances in the netlist, 334746 with supplies``
   * - netlist with supplies handed off as the one without
     - ``the netlist without supplies connects 669488 supply pins``
   * - first ``*D_NET`` taken out of the SPEF
     - ``routed net _000001_ has no *D_NET``
   * - SPEF ``*DESIGN`` renamed
     - ``SPEF design sfe_other, netlist module sfe_part, DEF design sfe_part``
   * - SPEF missing
     - ``check sfe_part/spef: FAIL, cannot run: ... absent.spef is missing or empty``
   * - a delay on a port that does not exist (func SDC)
     - ``message on reading: Warning 366: sfe_part_func.sdc line 1053, port 'no_such_port' not found.``
   * - ``create_clock`` taken out
     - ``clock clk_core is not defined``
   * - ``set_units`` taken out
     - ``the file does not state its units with set_units before its constraints``
   * - one hash in the manifest changed
     - ``sfe_part/sfe_part.gds differs from its listed size or sha256``

The cases reuse the clean sessions' arcs and logs, so ``make
check-handoff`` runs first. The first run of the SDC clock case did not
find its line because the check printed only 20 of its 636 faults; every
fault now goes into the log.

Not checked, or open
--------------------

- ``out_ready`` hold falling, 10.8 ps pessimistic at SS, as above.
- The top's Liberty is not compared with the top's layout. Its arcs are
  related to ``ck_ref``, since ``clk_core`` is divided from it inside the
  PHY, and ``ctrl_clk`` has no arc (*Integration notes*, Hand-off views).
- The kit's technology LEF has no OVERLAP layer, so the top's L shows
  only in its blockages. Its ``SIZE`` is the bounding box.
- The Liberty check compares each arc at one point of its table, the
  slews and load that the view was written with, not the whole table.
- The SDC check reads each file without a message and checks its clocks.
  It does not compare the constraints with those of the source file
  command by command.
- Every FF session of the flow reads two versions of the kit's SIMPLE
  RVT FF library, since the corner's file pattern matches both. The later
  one gives the delays. The hand-off views were made as the flow makes
  them, and this was left as it is.
