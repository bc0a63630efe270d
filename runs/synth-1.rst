synth-1: first synthesis of every level
=======================================

Each level was synthesized in ORFS at the slow corner (``CORNER = WC``), LVT only, with an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 0`` and ``DFFHQx4_ASAP7_75t_*`` added to ``DONT_USE_CELLS`` on make's command line.
The counts below are the first ones, from the RTL as it stood then, and they set the first floorplan.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Plan's estimate
   * - ``lsu_slice``
     - 30,693 and 4 SRAMs
     - 5,341
     - 10
     - 4,373.2
     - 24,000
   * - ``lsu_frontend``
     - 30,067
     - 5,108
     - 6
     - 4,137.3
     - 20,000
   * - ``tarland_lsu``
     - 12,802 and 5 blocks
     - 2,706
     - 64
     - 1,762.6
     - 10,000

Every flop mapped to ``DFFHQNx1_ASAP7_75t_L``, and the clock gates that the RTL instantiates stayed as ``ICGx2_ASAP7_75t_L`` although the platform lists ``ICG*`` as don't-use.
The slice area is taken from the cell LEFs in the floorplan stage, since Yosys counts the SRAMs at their Liberty area.

The whole block comes to about 166,000 cells against the requirements' 126,000, all three levels above their estimates and below the limits' ceilings (48,000, 40,000 and 20,000).

Failures on the way
-------------------

The top first stopped in elaboration, because slang elaborates the partitions' RTL down to ``fakeram7_64x256``::

    rtl/lsu_sram_64x256.v:16:3: error: unknown module 'fakeram7_64x256'

With the SRAM's Liberty read, slang passed, but it writes the partitions' default parameters on the black-box instances, which OpenSTA cannot read::

    [ERROR STA-0171] .../1_2_yosys.v line 92050, syntax error

The top therefore uses Yosys's own Verilog reader, reads the SRAM view only for the hierarchy check, and its synthesis stops at the netlist (``1_2_yosys.v``).
ORFS's ``1_synth.odb`` step cannot link the top before the partitions' abstracts exist (``ORD-2013 instance u_frontend LEF master lsu_frontend not found``), and the flow's own floorplan stage reads the netlist instead.
