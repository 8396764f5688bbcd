Setup on global routes
======================

With the dirty masks on their side, global routing finished, but timing on the
global routes stopped the stage before detailed routing:

.. code-block:: text

   stage 5_1_global_route
   setup WNS -221.4 ps, TNS -63948.7 ps
   hold WNS -7.4 ps, TNS -495.2 ps
   leader loop worst slack 8.0 ps (118 endpoints)
   tag to bank worst slack 65.4 ps
   route: setup WNS -221.4 ps on global routes, under -60 ps, so detailed routing is not started

The 1,503 failing endpoints are write data pins of the data banks, reached from
the hold registers of the store crossbar. The worst path crosses from the
centre to bank 9 in the north row through buffers on long wires, and its
capture clock at the bank is 49 ps ahead of the launch clock:

.. code-block:: text

   544.62 ^ u_store_xbar.g_hold[7].data_q[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   131.20  886.36 v rebuffer2912/Y (INVx2_ASAP7_75t_SL)
   102.91  989.27 ^ rebuffer26501/Y (INVx1_ASAP7_75t_SL)
    78.04 1510.07 v hold35609/Y (BUFx4_ASAP7_75t_L)
   1547.71 v u_data_banks.g_bank[9].u_bank.g_single.u_macro.u_macro/wd_in[4] (fakeram_256x64)
   495.61 1396.51   clock network delay (propagated)        capture
   -195.46   slack (VIOLATED)

Setup repair on the global routes reached a WNS of +13.3 ps, and then took the
whole repair back, because it cost hold slack:

.. code-block:: text

   [INFO RSZ-9930] The repair is taken back (WNS 13.252, TNS 0.0, area +2.0%): it cost hold slack.

The write data pins of the macros need 50 ps of hold, so the same pins are
tight for setup and for hold. A second run that let repair add up to 40% new
buffers (-max_buffer_percent) took the repair back in the same way, with the
same figures.

The routing stage now repairs setup and hold together in one call, inside an
incremental global route, and does so in three rounds, because each reroute
sends some of the repaired nets around congestion again. These runs started
from the same clock tree database as the one above:

.. list-table::
   :header-rows: 1

   * - Repair on global routes
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - setup, then hold (taken back)
     - -221.4
     - -63,949
     - -7.4
   * - together, round 1
     - -151.3
     - -2,022
     - -14.1
   * - together, round 2
     - -43.6
     - -253
     - -33.2
   * - together, round 3
     - -39.8
     - -158
     - -8.6

After three rounds the worst paths are still store data into the banks of the
north row, and the leader loop has +47 ps at round 2. The global routes exceed
the adjusted capacity on 18,109 gcell edges, by 19,831 tracks in all, though
every one of those edges still has free tracks. Detailed routing followed, see
the record on detailed routing.
