Tombua-SFE
==========

Tombua-SFE is the scan-and-filter engine of a DDR5 memory-module buffer
chip on ASAP7 at 1.4 GHz, with the module's DDR5 PHY macro integrated.
These notes are its specification. Each builds on its own with docutils
(``python3 -m docutils plan.rst plan.html``), and the links below expect
the pages side by side.

.. list-table::
   :header-rows: 1

   * - document
     - holds
   * - `Design plan <plan.html>`_
     - the design: function, floorplan, clocking, read path, resets, test,
       power and verification, with the measured figures so far
   * - `Interface <interface.html>`_
     - ports, clocks, resets, registers, the predicate program and the
       packet format, enough to write a testbench from
   * - `Protocol models <models.html>`_
     - the Murphi models of the DFI hand-over and the sequencer pipeline,
       their decisions and counterexamples
   * - `PHY views <phy_views.html>`_
     - the LEF and Liberty that we write for ``ddr5_phy``, and their check
   * - `Timing constraints <constraints.html>`_
     - clocks, modes, port budgets and exceptions of both levels
   * - `Design review <design_review.html>`_
     - the faults found in the plan and later work, with their fixes and
       the runs that cover them
   * - `Integration notes <integration.html>`_
     - what the integrator must know and provide, and the hand-off views

The run records are kept beside the design in runs/, with one table of
every run (*Runs*).
