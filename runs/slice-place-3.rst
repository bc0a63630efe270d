slice-place-3: timing met, the inner SRAMs congested
====================================================

The third slice placement met timing at the slow corner with ideal clocks, and showed heavy horizontal congestion.

.. list-table::
   :header-rows: 1

   * - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - SLVT cells
     - Cell area (um2)
     - Overflow after 5 rounds
   * - 0.000
     - 0.000
     - 0.033
     - 37,066
     - 824 (2.2%)
     - 5,029.9
     - 17,771

Global routing reported::

    M2              278573        182412           65.48%             5 /  0 / 4172
    M4              279234        179065           64.13%             6 /  1 / 7913
    M6              282010        189885           67.33%             7 /  1 / 5328
    Total          1535321        802870           52.29%            20 / 12 / 17771

Of the overflow, 17,435 was horizontal.
Summed over 20 um squares, it lay almost all between x = 60 and 140 um, over the two inner SRAMs, the 23.7 um gap between the pairs, and the southern band below them::

    y\x    0   20   40   60   80  100  120  140  160  180
      80    0    0  180  307   31  463  715    0    0    0
      60    0    0  138  591   75 1694 1845    0    0    0
      40    4    0   13  843  562 2448 1045    5    0    6
      20    0    0    0  391  410 2140  814    0    0    0
       0    0    0    0  135  307 1754  855    0    0    0

The slice came out 190.7 um wide against the plan's 166 um, and the 14 um pair channels left that width as a gap between the pairs.
Global placement filled the gap at 55% with logic of both pairs, among it 449 input-FIFO flops, and every net from there to a channel crosses an inner SRAM, where M6 is the only horizontal layer and the broadcast already takes 282 of its tracks.

The next run puts the two pairs back to back in the middle and gives the spare width to the two channels, 25.8 um each, so the read registers and SEC-DED logic sit beside their own SRAMs and no logic is stranded between the pairs.
Global placement also becomes routability driven, so that it spreads cells where the estimated demand exceeds the tracks.

The flow's later slice runs, with unchanged slice inputs, reproduced this placement: the same WNS, TNS, hold, cell count and SLVT count, and 17,740 or 17,771 of overflow.
