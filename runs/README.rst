Layout runs
===========

Each run below was made with the flow of the repository at the time, on the
netlist that synthesis gave from the RTL of that moment. A run that decided
something has a record of its own. Slacks are at the slow corner in the
functional mode, with 5% OCV and the specification's uncertainty. Hold is the
worse of the slow and the fast corner. Cell area counts standard cells only
(the macros add 14,665 um2 to a core of about 50,500 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist cells
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `Placement with unclocked scan flops <place_unclocked.rst>`_
     - 93,884
     - placement
     - +83.4, flops untimed
     - 0
     - not judged
     - not routed
     - not routed
     - 17,345
   * - place_clocked, same record
     - 93,884
     - placement
     - +46.7
     - 0
     - not judged
     - not routed
     - not routed
     - 17,327
   * - cts_macro_leaves, `Macro clock pins on the register tree <cts_macro_clock.rst>`_
     - 93,329
     - clock tree
     - -13.1
     - -104.3
     - -72.2
     - not routed
     - not routed
     - 19,632
   * - cts_macro_buffers, same record
     - 93,329
     - clock tree
     - +2.6
     - 0
     - -35.7
     - not routed
     - not routed
     - 19,490
   * - `Scan chain order and hold <cts_scan_order.rst>`_
     - 93,445
     - clock tree
     - -2.2
     - -2.2
     - +4.9
     - not routed
     - not routed
     - 19,331
   * - `Clock tree of SLVT buffers <cts_slvt_buffers.rst>`_
     - 93,445
     - clock tree
     - +2.5
     - 0
     - +4.9
     - not routed
     - not routed
     - 19,894
   * - route_upright_masks, `Dirty-mask wall at global routing <route_dirty_wall.rst>`_
     - 93,445
     - global route, failed
     - not timed
     - not timed
     - not timed
     - 39% of the die over capacity
     - not run
     - 19,331
   * - route_side_masks, `Setup on global routes <route_global_timing.rst>`_
     - 93,089
     - global route
     - -221.4
     - -63,949
     - -7.4
     - 19,831 tracks over the adjusted capacity
     - not run
     - 20,369
   * - route_side_rounds, `First detailed routes <route_detail_first.rst>`_
     - 93,089
     - detailed route, stopped
     - -39.8 on global routes
     - -158 on global routes
     - -8.6 on global routes
     - 19,831 tracks over the adjusted capacity
     - 5,369
     - 20,768
   * - final_side_masks, same record
     - 91,548
     - GDS
     - -13.5 on global routes
     - -13.5 on global routes
     - +5.0 on global routes
     - 9,488 tracks over the adjusted capacity
     - 4,713
     - 21,126
   * - `Dirty masks upright in facing pairs <route_upright_pairs.rst>`_
     - 91,548
     - global route, stopped at the slack limit
     - -80.2 on global routes
     - -441.9 on global routes
     - +0.2 on global routes
     - 25,058 tracks over the adjusted capacity
     - not run
     - 21,237
   * - mask_rows_tag_line, `Dirty masks in rows beside the bank rows <route_mask_rows.rst>`_
     - 91,548
     - global route, stopped in round 3
     - -82.1 on global routes (round 2)
     - not reported
     - -63.4 on global routes (round 2)
     - 18,082 gcell edges over the adjusted capacity (round 1)
     - not run
     - 19,544 at the clock tree
   * - mask_rows_4um, same record
     - 91,548
     - global route
     - -10.2 on global routes
     - -17.9 on global routes
     - +6.0 on global routes
     - 15,759 tracks over the adjusted capacity
     - not run
     - 19,740
   * - mask_rows_14um, same record
     - 91,548
     - global route
     - +6.2 on global routes
     - 0
     - +6.8 on global routes
     - 21,683 tracks over the adjusted capacity
     - not run
     - 20,020
   * - cts_hold_before, `Hold cells at the clock tree <cts_hold_cells.rst>`_
     - 91,548
     - clock tree
     - +8.5
     - 0
     - +5.0
     - not routed
     - not routed
     - 20,515
   * - cts_hold_after, same record
     - 91,548
     - clock tree
     - +32.7
     - 0
     - +7.1
     - not routed
     - not routed
     - 18,771
   * - full_rows_first, `Clean detailed route with the dirty masks in rows <route_clean.rst>`_
     - 91,548
     - detailed route
     - -18.1 on global routes
     - -18.1 on global routes
     - +2.7 on global routes
     - 21,555 tracks over the adjusted capacity
     - 0
     - 19,768
   * - full_rows_route_delay_cells, same record
     - 91,548
     - GDS
     - +14.4 extracted
     - 0
     - +8.3 extracted
     - 21,650 tracks over the adjusted capacity
     - 0
     - 20,196
   * - full_rows_final, same record
     - 91,767
     - GDS
     - +23.4 extracted
     - 0
     - +4.4 extracted
     - 26,331 tracks over the adjusted capacity
     - 0
     - 20,037
   * - full_rows_estimates, `Routed layout against the sign-off timing checks <route_signoff.rst>`_
     - 91,767
     - GDS
     - +11.9 extracted
     - 0
     - +5.9 extracted
     - 19,892 tracks over the adjusted capacity
     - 0
     - 19,267
   * - full_rows_ports, same record
     - 91,767
     - GDS
     - -15.7 extracted
     - -28.8 extracted
     - +4.3 extracted
     - 22,049 tracks over the adjusted capacity
     - 0
     - 19,220
   * - full_rows_routed_repair, same record
     - 91,767
     - GDS
     - +20.4 extracted without vias
     - 0
     - +4.5 extracted without vias
     - 22,049 tracks over the adjusted capacity
     - 0
     - 19,221
   * - full_rows_slew_aim, same record
     - 91,767
     - GDS
     - +30.3 extracted
     - 0
     - +4.2 extracted
     - not recorded
     - 0
     - 19,925
   * - full_rows_vias, same record
     - 91,767
     - GDS
     - +24.7 extracted
     - 0
     - +4.5 extracted
     - 20,164 tracks over the adjusted capacity
     - 0
     - 19,155
   * - full_rows_final, same record
     - 91,767
     - GDS
     - +9.9 extracted
     - 0
     - +6.3 extracted
     - 23,205 tracks over the adjusted capacity
     - 0
     - 19,222
   * - full_rows_mask_grid, `Routed layout against the sign-off timing checks <route_signoff.rst>`_ and `Static drop at the dirty masks <ir_mask_grid.rst>`_
     - 91,767
     - GDS
     - +10.2 extracted
     - 0
     - +7.9 extracted
     - 29,319 tracks over the adjusted capacity
     - 0
     - 19,409
   * - full_rows_port_clocks, `Whole sign-off run on the frozen RTL <signoff_frozen.rst>`_
     - 91,767
     - GDS
     - +10.2 extracted
     - 0
     - +9.0 extracted
     - 29,343 tracks over the adjusted capacity
     - 0
     - 19,409
   * - full_rows_strap_grid, `Supply straps on M7, compact clock gates, and a whole sign-off run <signoff_strap_grid.rst>`_
     - 91,767
     - GDS
     - +10.3 extracted
     - 0
     - +8.1 extracted
     - not read
     - 0
     - not read
   * - full_rows_gate_spread, same record and `Whole sign-off run alone, and clock gates cut at macros <signoff_whole_alone.rst>`_
     - 91,767
     - GDS
     - +17.3 extracted
     - 0
     - +6.8 extracted
     - 19,517 tracks over the adjusted capacity
     - 0
     - 19,249
   * - gate_macro_gap (scratch), `Whole sign-off run alone, and clock gates cut at macros <signoff_whole_alone.rst>`_
     - 91,767
     - GDS
     - +25.6 extracted
     - 0
     - +4.6 extracted
     - 14,246 tracks over the adjusted capacity
     - 0
     - 19,703
   * - gate_macro_side (scratch), same record
     - 91,767
     - GDS
     - -2.1 extracted
     - -5.0
     - +9.6 extracted
     - 19,661 tracks over the adjusted capacity
     - 0
     - 19,545
   * - leaf_macro_split (scratch), same record
     - 91,767
     - GDS
     - +11.2 extracted
     - 0
     - +5.7 extracted
     - 26,521 tracks over the adjusted capacity
     - 0
     - 20,081
   * - full_rows_gate_macro, same record, `Whole sign-off run on the layout with clock gates cut at macros <signoff_gate_macro.rst>`_, `Whole sign-off run on the frozen outline <signoff_frozen_outline.rst>`_ and `Hold at the fast corner, flow and sign-off extraction <hold_ff_extraction.rst>`_
     - 91,767
     - GDS
     - +16.9 extracted
     - 0
     - +4.2 extracted
     - 15,927 tracks over the adjusted capacity
     - 0
     - 18,983
   * - eco_system_miss (second revision), `Functional ECO: system-scope loads miss without the system-coherent flag <eco_system_miss.rst>`_ and `Second revision without the timing audit <signoff_eco_partial.rst>`_
     - 91,767 with the ECO (the patched RTL alone synthesizes to 91,385)
     - GDS, by ECO on full_rows_gate_macro
     - +16.9 extracted
     - 0
     - +3.5 extracted
     - not global-routed again (126 nets rerouted incrementally)
     - 0
     - 18,984
   * - m7_margins, `M7 over the core margins: the layout again, the ECO again, and sign-off <m7_margins.rst>`_
     - 91,767
     - GDS
     - +30.5 extracted
     - 0
     - +11.0 extracted
     - 16,214 tracks over the adjusted capacity
     - 0
     - 19,767
   * - m7_margins_eco (second revision), same record
     - 91,767 with the ECO
     - GDS, by ECO on m7_margins
     - +4.1 extracted
     - 0
     - +9.9 extracted
     - not global-routed again (nets of the change rerouted incrementally)
     - 0
     - 19,768
