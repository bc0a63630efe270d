checks-1: the flow's four checks on bad inputs
==============================================

The slice flow stops on an SDC line that names nothing, on an unconstrained endpoint, on an illegal macro and on an unconnected supply.
Each check was run once on a bad input made from the slice's own databases (``build/lsu_slice/base``) and once on the good one.
Each bad input is a short OpenROAD script that reads a stage's database, breaks one thing and sources the check.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - SDC names nothing (``constraints.tcl``)
     - the slice SDC with ``set_false_path -to [get_pins u_no_such_register/D]`` and ``set_input_delay 100 -clock clk [get_ports bc_in_no_such_field*]`` added
     - fails, exit 1
   * - unconstrained endpoint (``constraints.tcl``)
     - an SDC with ``create_clock`` alone
     - fails, exit 1
   * - illegal macro (``check_macros.tcl``)
     - ``2_macros.odb`` with ``g_sram[1]`` moved 10 um east of ``g_sram[0]``'s origin and ``g_sram[3]`` moved to 20 um short of the east edge, both set PLACED
     - fails, exit 1
   * - unconnected supply (``check_supply.tcl``)
     - ``4_pdn.odb`` with one flop's VDD pin disconnected
     - fails, exit 1
   * - all four
     - the slice's own SDC and databases
     - pass

The tools' lines::

    constraints: ERROR [WARNING STA-0363] pin 'u_no_such_register/D' not found.
    constraints: ERROR [WARNING STA-0473] no valid objects specified for -to.
    constraints: ERROR [WARNING STA-0366] port 'bc_in_no_such_field*' not found.
    Error: sdc_check.tcl, 3 constraints: 3 SDC lines name nothing in bad_sdc.sdc

    constraints: ERROR Warning: There are 992 unconstrained endpoints.
    constraints: ERROR   bank_done
    Error: sdc_check.tcl, 3 constraints: check_setup finds unconstrained endpoints or unclocked registers

    check_macros: ERROR u_sram_stage.g_sram\[1\].u_sram.u_ram overlaps u_sram_stage.g_sram\[0\].u_sram.u_ram
    check_macros: ERROR u_sram_stage.g_sram\[3\].u_sram.u_ram lies outside the outline
    check_macros: ERROR u_sram_stage.g_sram\[3\].u_sram.u_ram is PLACED, not fixed
    Error: macro_check.tcl, 14 check_macros: 8 illegal macro placements

    check_supply: ERROR u_decode_stage.compare_bank_lanes\[0\]$_DFF_P_/VDD is unconnected
    Error: supply_check.tcl, 16 check_supply: 1 unconnected supply pins

The supply check had also failed on a real bad input before, the first slice grid (``slice-pdn-1.rst``), and the macro check on the first SRAM placement, whose SRAMs then ended 0.09 um above the last whole row.
The macro check now holds macros to the outline rather than to the rows, and it also fails a macro off the 0.054 um site grid.

At the top, the unconstrained-endpoint check stops global placement on eleven endpoints (``tarland_lsu-place-1.rst``), so the top runs with ``UNCONSTRAINED_ENDPOINTS_tarland_lsu=report`` until they are constrained.
