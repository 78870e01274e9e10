Routing run 1: ports off their tracks
=====================================

The first run of both levels from the placed design through the clock tree and
routing used the pins as the floorplan script had placed them, spread evenly
along each edge without regard to the routing tracks.

On ASAP7 the global route stopped before routing: 118 ports had no access point.
They were the tower stream ports on the notch's south edge (``tower_data[120]``
to ``[239]``, ``tower_config``, ``tower_ready``) on M5, whose centres fell
between the M5 tracks. On IHP the route finished with 1,836 violations left
in the router's report, all at ports:

.. code-block:: text

   violation type: Off Grid
   	srcs: net:scan_in[0]
   	bbox = (0.0000, 35.4880) - (0.0000, 35.4880) on Layer Metal3
   violation type: Short
   	srcs: net:tower_start obstruction:
   	bbox = (554.3990, 554.8000) - (554.4010, 555.0000) on Layer Metal3
   violation type: Min Area
   	srcs: net:tower_data[119]
   	bbox = (553.7750, 558.5900) - (554.0650, 558.8000) on Layer Metal3

============  =====  =================================================================
Kind          Count  Cause
============  =====  =================================================================
Off Grid      1,352  pin edges off the 5 nm grid, on every edge (each pin centre was an
                     even share of the edge)
Short           244  pins on the notch's two edges touch the notch, which the router
                     takes for an obstruction
Min Area        240  the wire stubs at those pins, which the router could not draw over
                     the pin next to the obstruction
============  =====  =================================================================

Fix
---

``flow/common/pins.tcl`` now centres each pin on the nearest free track of its
layer, which also puts its edges on the manufacturing grid, and stands the pins
of the notch's edges back from the notch by two pitches of their layer
(0.84 um on IHP Metal3, 0.96 um on Metal2, 0.096 um on ASAP7 M4 and M5). The
pins still lie inside the die, on the side that faces the link receiver.

=====================  =========================  =========================
Level                  Run 1                      Run 2
=====================  =========================  =========================
met_asap7              stopped at global route,   routed, 0 violations
                       118 ports without access
met_ihp                routed, 1,836 violations   routed, 0 violations
=====================  =========================  =========================

Global routing had no overflow in either run, so nothing else changed.
