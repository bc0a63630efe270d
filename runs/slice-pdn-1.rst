slice-pdn-1: SRAM grids left as islands
=======================================

The first slice grid gave each SRAM a macro grid with its own M5 and M6 straps.
pdngen then cut the core grid's M5 and M6 over every SRAM and its halo, so the macro straps touched nothing, and the supply check stopped the stage::

    [WARNING PSM-0038] Unconnected shape on net VDD at (0.000um, 68.280um) - (29.952um, 68.568um), layer: M6.
    [WARNING PSM-0039] Unconnected instance u_sram_stage.g_sram\[0\].u_sram.u_ram/VDD at location (16.625um, 64.512um).
    [ERROR PSM-0069] Check connectivity failed on VDD.
    Error: pdn.tcl, 51 check_supply: VDD grid is broken: PSM-0069

The macro grid now holds only the wider M6 straps (10.8 um pitch) and the M4 to M5 and M5 to M6 connections.
The core grid's M5 straps run on over the SRAMs, where M5 is free, and join the SRAMs' M4 rails to the macro grid's M6.

The second grid then lost every via of the bottom VSS rail, which lay on the die edge::

    [WARNING PDN-0195] Removing 5346 via(s) between M1 and M2 at (96.2280 um, 0.0010 um) for VSS
    [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_1360/VSS at location (74.898um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The rows now start 0.54 um above the south edge, and the third grid passed ``check_supply`` on both nets.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - SRAM macro grid with M5 and M6
     - 4 SRAMs unconnected
     - 4 SRAMs unconnected
   * - M6 only, rows from 0
     - connected
     - bottom rail unconnected
   * - M6 only, rows from 0.54 um
     - connected
     - connected

This run is also the supply check's failure on a bad input.
