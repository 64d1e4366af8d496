Tombua-SFE
==========

Tombua-SFE is the scan-and-filter engine of a DDR5 memory-module buffer
chip on ASAP7 at 1.4 GHz, with the module's DDR5 PHY macro integrated.

.. toctree::
   :maxdepth: 2

   plan
   interface
   models
   phy_views
   constraints
   design_review
   integration
