top-place-2: the top's logic in its west region, relays in the strip
====================================================================

top-place-1 sized the west region from the top's area (33.696 um) and closed the whole strip and the channels to global placement.
The overflow fell from 61,878 to 4,020, and timing broke on the completion relays::

    Startpoint: completion[3].u_relay.stage[2].data_q[22]$_DFF_P_
    Endpoint: completion[3].u_relay.stage[3].data_q[22]$_DFF_P_
                                      -346.593   slack (VIOLATED)

The RTL registers each slice's completion stream at the source and about every 250 um (slice 3 has four stages), so that no hop is longer than a cycle allows.
With the strip closed, every stage went to the west region, and one hop became a 700 um wire with seven buffers (1.39 ns of arrival).
The second worst path, ``scan_en`` to slice 3 (-295 ps), had the same cause: the scan enable's buffers sat in the west region too.

The strip now stays open at the foot of each channel, 10 um beyond it on either side, at 40% density.
The slices' completion pins lie there, at their west ends in their own frames, 125 to 205 um apart, so each relay stage finds a place within a hop of the next.
The rest of the strip and the channels stay closed during global placement only.
An inclusive placement region for the flops of the completion table, the AHB slave and the crossings was tried first, and global placement diverged on it (GPL-0305).

.. list-table::
   :header-rows: 1

   * - Strip during global placement
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Cell area (um2)
     - Overflow after 5 rounds
   * - open (top-place-1)
     - 0.048
     - 0.000
     - 0.010
     - 13,482
     - 1,989.8
     - 61,878
   * - closed
     - -0.347
     - -4.691
     - 0.013
     - 13,315
     - 1,973.3
     - 4,020
   * - closed but for relay windows, 8 threads
     - 0.005
     - 0.000
     - 0.015
     - 13,096
     - 1,940.5
     - 3,073

The last row was a trial outside the make flow at 8 threads; the flow's own run at 4 threads is top-place-3 in the table of runs.
The remaining overflow lies on M2 and M6 around the channel between slice 1 and the front end.
