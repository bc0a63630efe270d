pins-1: broadcast pins on the M6 straps
=======================================

The broadcast slots skip the tracks of the M6 straps, and ``plan.tcl`` first placed the strap pairs at half a pitch above y = 0 in the southern band and half a wide pitch above the SRAMs' lower edge over them.
A look at the slice grid after the runs above showed otherwise: pdngen centres the first pair half a pitch above the lowest row, which starts at 0.54 um, and the 10.8 um straps over the SRAMs fall on every second place of the same 5.4 um pattern::

    VSS y 3096-3384     VDD y 3480-3768     (first pair, nm)
    VSS y 46296-46584   VDD y 46680-46968   (over the SRAMs and in the channels alike)

So the slots were 0.396 um off in the southern band and unrelated to the straps over the SRAMs, and pins landed on straps.
The grid stage now checks every signal pin against the straps of its layer, with a clearance of one minimum spacing (0.032 um), and on the slice database of that run it failed::

    pdn: ERROR pin bc_out_lane_row[9] on M6 touches a strap
    pdn: ERROR pin bc_out_valid on M6 touches a strap
    Error: pc.tcl, 42 pdn: 46 pins on or beside a strap

The slots now keep 0.1 um clear of the one pattern that pdngen draws, in both bands, and the slice and the front end pass the check.
The split stayed 282 over the SRAMs, 141 on M4 and 141 on M6 below them, and revision B's split (282, 132 and 150) also clears every strap.
Every run before this one (slice-place-1 to 5, frontend-place-1 to 3, top-place-1 and 2) had some broadcast pins on straps, which placement does not see but routing would.

The first flow run with the check then stopped in the front end's grid stage, on 1,147 collector pins spread evenly along the north edge::

    pdn: ERROR pin col_base[7] on M5 touches a strap
    pdn: ERROR pin col_base[8] on M3 touches a strap

The M5 straps run to the north edge, and the via stacks from the top rail to them leave M3 patches beside the M3 pins.
Pins spread along an edge now take only tracks clear of the strap pattern of that edge: on the north and south edges the M5 pairs at 2.7 + 5.4 k um, on the west and east edges the M6 pairs.
The front end, the slice and the top then passed.
