slice-place-4: SRAM pairs back to back, with and without routability
====================================================================

After slice-place-3, two changes were tried together and then apart: the SRAM pairs back to back in the middle with the spare width in 25.8 um channels, and routability-driven global placement.
Both made the slice worse, and the flow keeps slice-place-3's arrangement and timing-driven global placement alone.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM pairs
     - Global placement
     - WNS (ns)
     - TNS (ns)
     - SLVT cells
     - Overflow after 5 rounds
   * - slice-place-3
     - at the side edges, 14 um channels, 23.7 um gap
     - timing driven
     - 0.000
     - 0.000
     - 824
     - 17,771
   * - slice-place-4
     - back to back, 25.8 um channels
     - timing and routability driven
     - -0.067
     - -10.583
     - 1,472
     - 56,461
   * - slice-place-5
     - back to back, 25.8 um channels
     - timing driven
     - -0.080
     - -15.016
     - 713
     - 35,001

The overflow stayed horizontal and stayed between x = 60 and 140 um, now over the 66.5 um of the two inner SRAMs side by side, where M6 is the only horizontal layer, and the southern band below them.
slice-place-5, summed over 20 um squares::

    y\x    0   20   40   60   80  100  120  140  160  180
      80    0    0    0  435  628  937  335    0    0    0
      60    0    0    0  901 1741 2616 1202    0    0    0
      40    0    0    0  405 1446 2604 1184   35    0   16
      20    0    0    0  204 1170 2445 1092    3    0    0
       0    0    0    0  190 1157 2308  874    0    0    0

In slice-place-5, 1,995 signal nets cross the line x = 100 um, 1,476 of them driven by buffers that placement inserted on long nets, among them the 564 broadcast nets.
With the pairs back to back, each channel's corrected row sets must reach the hazard compare across 33 um more of SRAM, and the gap that had given M2 and M4 between the pairs is gone.
Routability-driven placement raised the overflow by 60% over slice-place-5, and repair_timing needed twice the SLVT swaps for a similar slack.

The worst path in both runs was the serializer's loop, from one remaining-lane bit to another::

    Startpoint: u_serializer.pending[96]$_DFF_P_
    Endpoint: u_serializer.pending[180]$_DFF_P_
                                       -80.030   slack (VIOLATED)

The slice-place-3 overflow (17,771 after five rounds, 88% of it on M2, M4 and M6 in the centre) is still open.
The remaining levers are the share of the broadcast over the SRAMs, a wider M6 pitch in the southern band, and the utilization, and each changes the plan's figures.

Gap closed to global placement
------------------------------

After the pin fix (``pins-1.rst``), one more trial closed the 23.7 um gap between the pairs to global placement, so that no logic would sit between the inner SRAMs.
It ran outside the make flow at eight threads and was not kept.

.. list-table::
   :header-rows: 1

   * - Gap
     - WNS (ns)
     - TNS (ns)
     - SLVT cells
     - Overflow after 5 rounds
   * - open (place-final)
     - -0.002
     - -0.003
     - 144
     - 15,484
   * - closed
     - -0.017
     - -0.235
     - 1,658
     - 17,868

With the gap closed its logic had to go to the channels or the southern band, and the worst 20 um square, at x = 100 um just above the SRAMs' lower edge, rose from 2,306 to 2,947 of overflow.
