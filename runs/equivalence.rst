Equivalence of the placed netlists
==================================

The equivalence targets of the two levels (``tools/README.rst``) prove each level's placed
netlist (scan flops stitched, repair done) against its RTL. The scan
outputs are taken off both sides, the mode pins are held at 0, and the
synthesis stages serve as hints.

Partition
---------

The first run left the reference's x values free and named no reset. It
stopped after 1,044 s without an answer: registers in u_compact that the
RTL reads past the end of a 12-entry queue differed, and 24 registers of
the reference stayed unknown. The reference's findings list those reads
as x. With an x in the RTL allowed to take any value and rst_n held low
for 8 clocks at the start, the same netlist was proved equal in 36 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   scan_en=0; the run starts from a reset, 8 ticks of clk: rst_n=0;
   golden_x: dont_care ...; boxes, compared at their pins alone: 3

Top
---

The top, with the partitions as boxes, ended without an answer in both
earlier tries, the second with test_mode held at 0 too, which used up its
search budget at 988 s: 7,961 points differed, from the PHY's command
pins on, and 4,556 registers of the reference stayed unknown.

Almost every register of the top is clocked from the PHY's ``clk_core``
pin, the output of a box. The checker takes only top inputs as clocks, and
refuses a job that names the pin.

The top's target now cuts the PHY out of the reference, the placed
netlist and every synthesis stage (a script in ``tools/``). Its outputs
become top inputs (``cut_phy_clk_core`` and the read data), and the job
names ``cut_phy_clk_core`` as a clock beside ``ck_ref``, ``pclk`` and
``scan_clk``. Its inputs become top outputs, so the commands and write
data that reach the PHY are compared like the top's ports. The scan
chains needed one more step: a top chain now runs through top flops into
a partition's ``scan_in``, where the RTL wires the port straight in, so
those box pins differ by design. The cut leaves them open on both sides,
as the scan outputs are removed. With ``scan_en`` and ``test_mode`` held
at 0 and the three resets held low, the placed top of run 19 is proved
equal to its RTL in 10 s of search (31 s in all), with the registers
free, the boxes (four partitions, two result buffers) compared at their
pins, and the checker's certificate accepted. The checker's lines are in
the tools folder's log excerpts.

Seen to fail
------------

- Before the partitions' ``scan_in`` pins were left open, the same job
  found the designs different at ``u_part0.scan_in[11]`` in the first
  frame, and failed.
- On the netlist of an earlier run, with ``u_core_reset_sync.rst_n``
  replaced by an input of the wrong polarity, the checker found the
  difference at ``u_part0.rst_n`` in the second frame, and failed.

What the proof leaves out
-------------------------

- The PHY itself, the partitions and the SRAMs are compared at their pins
  only, and the partitions' ``scan_in`` pins not at all. The partition's
  own check covers its inside.
- Scan shift is not proved (``scan_en`` is held at 0), nor test mode.
- The checker applies the asynchronous resets with no clock tick, and
  glitches on clocks and resets are not looked for.
