slice-place-2: the slice legal, with SLVT in repair
===================================================

With the channel blockages removed before legalization and SLVT offered to repair_timing, the slice placed legally.
repair_timing swapped 767 cells to SLVT and resized 139 more, and the worst slack after legalization was -16 ps, inside the -55 ps target::

    final |  2 |  906 | 17 | 6 | 21 | +0.1% | -16.453 | -1957.2 | -1981.7 | 204 | u_serializer.pending\[212\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 906 instances: 139 up, 0 up match, 0 down, 767 VT

Every failing path now ran from one bit of the serializer's remaining-lane register to another, through the find-first, select and 32-way compare loop of one cycle::

    Startpoint: u_serializer.pending[228]$_DFF_P_
    Endpoint: u_serializer.pending[158]$_DFF_P_
                                       -15.970   slack (VIOLATED)

The congestion estimate that followed, a full global route, ran its rip-up rounds at about 40 s each on four threads and was stopped at round 12 of 50.
The placement stage now limits the estimate to five rounds, which is enough to show where demand exceeds capacity; the full count belongs to the routing stage.
The run's TNS and overflow were therefore not recorded.
