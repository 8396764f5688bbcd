Static drop at the dirty masks
==============================

The whole sign-off run on the layout of a218f93 failed its static drop limit
of 3% at the dirty masks, after they had moved into the rows beside the bank
rows:

.. code-block:: text

   fail drop/VDD: 3.7801 % (at most 3), 26.5 mV at u_dirty_tracker.g_mask[5].u_macro.u_macro
   fail drop/VSS: 3.272 % (at most 3), 22.9 mV at u_dirty_tracker.g_mask[3].u_macro.u_macro

In the workload each mask draws 6.9 mW, its Liberty power at the workload's
activity plus the 0.8 mW that the specification adds, against 5.1 mW for a
data bank. The core grid crosses a mask with only one or two M5 straps of each
net (0.12 um every 5.4 um), so this current reaches the mask's M4 supply
pins through a few V4 cuts and thin M5. Masks 5 and 3 also stand under M7
bands, where no via stack joins M6 to M9.

Each mask now gets a macro grid of its own: M5 straps of 0.216 um every
1.08 um over the whole mask, joined to its M4 pins and to the M6 straps of
the core grid. The straps stay inside the mask, clear of its signal pins on
the west edge.

The drop was not run through sign-off again, which takes the whole run for
the workload's power. The flow's own analysis below uses the sign-off's
layer and via resistances, its macro powers and sources on the M9 pins, with
the cells at the timer's default activity. It reads higher than sign-off on
the old grid (33.9 mV against 26.5 mV), so its figures are an estimate.

.. list-table::
   :header-rows: 1

   * - Own drop analysis
     - Core grid only
     - Macro grid over the masks
   * - Macros alone, on the floorplan, worst mask (VDD)
     - 33.0 mV (mask 5)
     - 20.4 mV (mask 2)
   * - Routed layout with its cells, worst node (VDD)
     - 33.9 mV, 4.85%
     - 21.2 mV, 3.03%
   * - Routed layout with its cells, worst node (VSS)
     - 32.0 mV, 4.57%
     - 18.8 mV, 2.69%

Scaled by the ratio of the old grid, the new grid should read about 2.4% on
VDD and 2.1% on VSS in sign-off. The fine straps take M5 tracks over the
masks, and the global routes ended with 2,445 tracks over 115% against 1,372
before, with detailed routing still clean.
