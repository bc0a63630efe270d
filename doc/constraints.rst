Constraints
===========

Tarland-LSU is timed in two modes at every level: ``func`` at the mission clocks and ``shift`` at the 10 ns scan clock.
Each level has one SDC per mode in ``flow/sdc`` (``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``), which sign-off reads, and one more for the flow (``LEVEL.sdc``).
The flow's SDC has the ``func`` clocks and budgets but leaves ``scan_en`` and ``test_mode`` free, so that the short shift paths between flops get hold repair at the fast clock.
The flow reads it as its ``SDC_FILE``.
All SDC times are in ps and all loads in fF.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup / hold uncertainty
   * - ``clk``
     - 1111 ps
     - 10000 ps
     - 33 / 8 ps
   * - ``hclk`` (top only)
     - 2500 ps, asynchronous to ``clk``
     - 10000 ps
     - 33 / 8 ps

Every SDC derates cells and nets by 5%, early and late.
The SRAM (``fakeram7_64x256``) has a single typical view, so the slice's SDCs derate its arcs by 10% instead.
Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output carries 5 fF, at every level and in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - What is timed
   * - ``func``
     - 0 (case analysis)
     - 0 (case analysis, top only)
     - mission paths at 1111 ps and 2500 ps
   * - ``shift``
     - free, timed from the tester
     - 1 (case analysis, top only)
     - shift and capture paths at 10 ns

In the partitions ``test_mode`` drives no logic, so it is timed as an ordinary input and held by no case analysis.
Functional ports keep their ``func`` budgets in ``shift`` mode.
Port delays count from the mean clock arrival at the registers, through ``at_mean_arrival`` of the sign-off Tcl, so that the budgets stay right after the clock tree is built.

Port budgets of the top
-----------------------

The budgets are the specification's limits (*Tarland-LSU specification*, section Port timing budgets).
The time left inside is the period less the external delay and the 33 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Left inside
   * - ``col_`` inputs, ``col_ready``
     - ``clk``
     - 0 to 445 ps
     - 0 to 445 ps
     - 633 ps
   * - ``cmt_`` inputs, ``cmt_ready``
     - ``clk``
     - 0 to 500 ps
     - 0 to 500 ps
     - 578 ps
   * - ``bank_``
     - ``clk``
     -
     - 0 to 445 ps
     - 633 ps
   * - ``rpl_``
     - ``clk``
     -
     - 0 to 610 ps
     - 468 ps
   * - ``lrq_``
     - ``clk``
     -
     - 0 to 555 ps
     - 523 ps
   * - ``ahb_``, ``hresetn``
     - ``hclk``
     - 0 to 1250 ps
     - 0 to 1250 ps
     - 1217 ps
   * - ``scan_in``, ``scan_out`` (``func``)
     - ``clk``; chain 11 on ``hclk``
     - 0 to 100 ps
     - 0 to 100 ps
     - 978 ps; 2367 ps on ``hclk``
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (``shift``)
     - ``clk``; chain 11 on ``hclk``
     - 0 to 2500 ps
     - 0 to 2500 ps
     - 7467 ps

The chain ports are static in mission mode, so they get a nominal 100 ps outside.
In ``shift`` mode the tester has a quarter of the period on each side.
With ``test_mode`` held, ``rst_n`` bypasses the reset synchronizer and is a timed tester input like the chain ports.

Each chain's ports are timed on the clock of its flops.
The scan stitching puts the top's ``hclk`` flops on chain 11, so ``scan_in[11]`` and ``scan_out[11]`` are timed on ``hclk`` in every SDC, and the other chains on ``clk``.
``scan_en`` reaches flops of both clocks but has one budget, on ``clk``, and the ``hclk`` flops are timed from it too.
This holds because the tester drives both shift clocks from the same edge, which you must keep.
A second budget on ``hclk`` would be timed into the ``clk`` flops as well, and since the two budgets count from mean register arrivals about 0.7 ns apart, the ``clk`` flops then failed hold by 0.611 ns at SS.

Partition budgets
-----------------

Every partition pin's budget follows from a top budget, or from a register in the top, and the floorplan (*Tarland-LSU specification*, section Floorplan).
Three figures are used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Repeated long wire
     - 0.70 ps/um
     - ``BUFx12f`` every 100 um on the flow's average wire RC (32 ohm/um, 0.173 fF/um), 66 ps per stage at SS, plus the 5% late derate; 0.55 ps/um on M4 and 0.43 ps/um on M6
   * - Register clock to output, setup
     - 57 ps, 15 to 30 ps
     - ``DFFHQNx2`` at SS
   * - Scan flop to a port
     - 185 ps
     - ``SDFHx1`` clock to ``QN``, the inverter that restores the polarity, and the port buffer, at SS on the routed front end (run signoff-3)
   * - Port buffer
     - 25 ps
     - ``BUFx2`` driving a port

The stage figure was measured with OpenSTA on a chain of twelve buffers with a distributed RC load between them.
By the floorplan's order from west to east, a register in the west region lies at most about 480 um of wire from the front end's south pins (376 to 451 um from the west edge, plus the climb to the pins), and the east end of slice 3 lies 790 um from the west region.
The usable period is 1111 - 33 = 1078 ps, and each partition delay below is the part of it that lies outside the partition.

.. list-table::
   :header-rows: 1

   * - Path
     - Partition pins
     - Outside the partition
     - SDC delay
     - Inside
   * - Collector in
     - front end ``col_`` inputs
     - 445 ps top budget + 35 ps (port buffer, 2 um to the north edge)
     - in 480 ps
     - 598 ps
   * - Collector ready
     - front end ``col_ready``
     - 445 ps top budget + 70 ps (``rst_n`` gate, port buffer)
     - out 515 ps
     - 563 ps
   * - Bank requests
     - slice ``bank_``
     - 445 ps top budget + 35 ps (12 um strip, port buffer)
     - out 480 ps
     - 598 ps
   * - Registered again in the top
     - slice ``credit``, ``cpl_``, ``ecc_``; front end ``full``, ``lrq_``, ``cpl_``
     - up to 790 um to the top's register: 553 ps + 30 ps setup, 245 ps spare
     - out 828 ps
     - 250 ps
   * - From top registers
     - front end ``cfg_``, ``cmt_``, ``ack_valid``, ``credit``; ``rst_n``, ``slice_id``, ``test_mode``
     - 57 ps clock to output + up to 480 um (336 ps)
     - in 400 ps
     - 678 ps
   * - Broadcast out of the front end
     - ``bcw_``, ``bce_``
     - 7 ps channel + 300 ps feedthrough + 7 ps channel + 564 ps in the far slice
     - out 878 ps
     - 200 ps
   * - Broadcast into a slice
     - ``bc_in_``
     - 200 ps front end + 7 ps + 300 ps feedthrough + 7 ps
     - in 514 ps
     - 564 ps
   * - Broadcast feedthrough
     - ``bc_out_``
     - 1078 - 514 - 300
     - out 264 ps
     - 300 ps from ``bc_in_``
   * - Scan chains (``func``)
     - ``scan_in``, ``scan_out``
     - 100 ps top budget + 600 ps across the top (790 um, port buffer)
     - 700 ps
     - 378 ps
   * - Scan chains and enable (``shift``)
     - ``scan_in``, ``scan_en``, ``scan_out``
     - 2500 ps top budget + 600 ps across the top
     - 3100 ps
     - 6867 ps

Every input has a minimum delay of 0 and every output a minimum output delay of 0, so hold is checked at every pin.
The front end's ``col_`` inputs are the exception, with a minimum delay of -50 ps.
At the top these pins are timed against a reference register and a front-end clock pin that lie 450 to 530 ps down the top's tree at FF, and the 5% derates on those two paths take about 50 ps of hold that the front end's own, shorter tree never shows.
In run flow-7 the top repaired that difference with 1,558 delay cells in the eight rows of its north margin, and global routing then overflowed there by 27,105.
The front end now holds these inputs itself, inside its own area.

The broadcast leaves the front end straight from its registers, and after the scan swap each of them is a scan flop with an inverting output.
Its clock to output, the inverter and the port buffer take about 185 ps, which the earlier share of 150 ps did not cover (run signoff-3 read -0.034 ns on ``bce_lane_row``).
The front end's share is therefore 200 ps, and the far slice gives up 50 ps of its 614 ps, since its inputs go straight to the FIFO words.

One slice implementation serves both positions on each side of the front end.
``bc_in_`` therefore carries the far slice's arrival (514 ps), which the near slice sees 307 ps earlier.
If ``bc_out_`` had the far slice's real requirement as its delay, the feedthrough would be charged the near slice's 300 ps twice.
Its output delay of 264 ps is chosen instead so that a path from ``bc_in_`` to ``bc_out_`` gets exactly the 300 ps feedthrough share (514 + 300 + 264 = 1078).
That holds the near slice to the same limit as the far slice's arrival assumes, with no exception.

The partition budgets stand as ``[[timing.port]]`` entries in ``signoff/lsu_slice.toml`` and ``signoff/lsu_frontend.toml``, so sign-off holds each SDC to them.

Exceptions
----------

Every exception in the SDCs has its reason written right above it.
None in the sign-off SDCs lies inside one clock, so no multicycle or false path needs a proof.

The flow's own SDC at each level (``LEVEL.sdc``, which sign-off does not read) also bounds every path from ``scan_en`` at 10 ns with ``set_max_delay``.
``scan_en`` drives every scan flop's SE pin, several thousand in a partition, and at the mission clock its tree would fail by about 0.38 ns and draw repair onto it (run flow-1 in ``runs/``).
The bound is safe because the sign-off SDCs cover both of its states: ``func`` holds ``scan_en`` low by case analysis, and ``shift`` times it at the 10 ns shift clock with the tester's budget.
Its hold checks stay in place, so the flow still repairs hold on the shift paths.

At the top, the flow's own SDC times ``rst_n`` as ``shift`` does, with a budget of 0 at the mean arrival both ways, in place of the ``func`` bound and its false hold path.
That budget bounds the same paths at one period from the mean arrival, and it lets the flow repair the hold that ``shift`` checks: with the false hold path in the flow's SDC, ``rst_n`` to ``u_reset_tree.u_reset_sync.u_sync.stage1`` read -0.051 ns at SS in ``shift`` (run signoff-12), since no stage had repaired it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Levels and modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - all levels, ``func``
     - Mission mode never shifts.
   * - ``set_case_analysis 0`` on ``test_mode``
     - top, ``func``
     - Mission mode keeps the reset synchronizer in the path.
   * - ``set_case_analysis 1`` on ``test_mode``
     - top, ``shift``
     - Scan test bypasses the reset synchronizer, so ``rst_n`` is a timed tester input.
   * - ``set_max_delay -ignore_clock_latency 1111`` from ``rst_n``, with ``set_false_path -hold``
     - top, ``func``
     - ``rst_n`` is asynchronous, so it gets a bound instead of a budget: one ``clk`` period to the synchronizer and to the first distribution stage, which its assertion reaches through the synchronizer's output gate.
   * - ``set_max_delay -ignore_clock_latency 1111`` from ``rst_n`` to ``col_ready`` and ``cmt_ready``
     - top, ``func``
     - The ready outputs are gated by the raw ``rst_n`` without a register. OpenSTA subtracts the output budget, so the gate path gets 666 ps (``col_ready``) and 611 ps (``cmt_ready``), and each neighbour sees the ready low within one period of ``rst_n`` falling.
   * - ``set_max_delay -ignore_clock_latency 1111`` from the launching registers of the two crossings to their receiving registers, both ways, with ``set_false_path -hold``
     - top, both modes
     - Each crossing is a four-phase handshake whose request and acknowledge pass ``lsu_sync`` while the data is held, and the core-reset flag passes one more ``lsu_sync``. The held data settles within one ``clk`` period, and the receiver captures it two receiving edges after the request at the soonest. The bound names registers rather than clocks, so tester ports and scan paths keep their own budgets. Shift mode keeps the same bound, because the wires are the same.

.. list-table::
   :header-rows: 1

   * - Direction
     - Launching registers
     - Receiving registers
   * - ``hclk`` to ``clk``
     - ``u_config_cross.request``, ``u_config_cross.hold*``, ``u_count_cross.acknowledge``
     - the request and acknowledge synchronizers' first stages, ``u_config_cross.cfg_window*``, ``cfg_count_en`` and ``cfg_clear_bit``
   * - ``clk`` to ``hclk``
     - ``u_config_cross.acknowledge``, ``u_config_cross.core_reset_flag``, ``u_count_cross.request``, ``u_count_cross.hold*``
     - the three synchronizers' first stages, ``u_count_cross.single_copy*`` and ``double_copy*``

A register left out of these lists is timed as an ordinary path between the clocks, and sign-off's constrained check accepts that (a trial with one receiving register removed passed), so a new crossing register must be added to all three SDCs of the top.

No ``set_clock_groups`` and no full false path is used.
The longest ``set_max_delay`` (1.111 ns) is also the top's ``max_delay_ns`` bar in ``signoff/tarland_lsu.toml``.

Clock-domain crossings
----------------------

``signoff/tarland_lsu.toml`` lists each crossing that the specification calls for (*Tarland-LSU specification*, sections Core reset and Register crossing).
The partitions have one clock and a synchronous reset from the top's distribution stages, so they have no crossing.

.. list-table::
   :header-rows: 1

   * - Scheme
     - From
     - Modes
   * - reset
     - ``rst_n``
     - ``func``; in ``shift`` it is a timed tester input
   * - synchroniser
     - ``u_config_cross.request``, ``u_config_cross.acknowledge``, ``u_count_cross.request``, ``u_count_cross.acknowledge``, ``u_config_cross.core_reset_flag``
     - both
   * - qualified
     - ``u_config_cross.hold``, ``u_count_cross.hold``
     - both

Early sign-off
--------------

Each level is held to its constraints before routing with

.. code-block:: sh

   signoff run signoff/LEVEL.toml --early NETLIST_OR_ODB --out build/constraints/signoff-NAME

The latest runs took the flow's placed database where it had one, and otherwise its synthesized netlist.
The top was run without Liberty views of the partitions, so paths into and out of them were not judged.

.. list-table::
   :header-rows: 1

   * - Level
     - Input
     - Verdict
     - Checks
     - Timed endpoints
   * - ``lsu_slice``
     - ``build/lsu_slice/base/5_global.odb``
     - SIGNOFF PARTIAL
     - lock, placement (taps), sdc, constrained, exceptions pass
     - 14,828
   * - ``lsu_frontend``
     - ``build/lsu_frontend/base/6_place.odb``
     - SIGNOFF PARTIAL
     - lock, placement (taps), sdc, constrained, exceptions pass
     - 13,096
   * - ``tarland_lsu``
     - ``build/tarland_lsu/synth.v``
     - SIGNOFF PARTIAL
     - lock, sdc, constrained, exceptions pass
     - not given without partition views

The crossing entries of the top were tried with ``--only crossings`` on a flat synthesis of the whole unit, written to a database in ``build/constraints/scratch``.
All seven items passed in both modes, with ``rst_n`` reaching only its synchronizer and the first distribution stage.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` holds a database and the flow's settings to the floorplan and scan targets.
Run it from the project's root:

.. code-block:: sh

   LEVEL=lsu_slice DB=build/lsu_slice/5_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

``NETLIST`` (default ``build/LEVEL/synth.v``) names the synthesized netlist, ``FLOW_DIR`` (default ``flow``) points it at another copy of the flow's scripts, ``REVISION`` (default ``base``) selects the revision, ``STITCHED=1`` requires stitched chains, and ``ROUTED=1`` requires signal wires in the database.
It prints each item as it checks it, ends with ``check_floorplan: PASS`` or ``FAIL``, and exits with 1 on any miss and on any input that is missing or does not read.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Source of the setting
   * - ``utilization``
     - slice 41%, front end 48%, within 1 point; the flow's starting value equal to the target
     - ``utilization()`` in ``flow/scripts/plan.tcl``
   * - ``sram_count``, ``sram_place``
     - ``PENDING_ENTRIES`` SRAMs per slice, each flush with the north edge; none at the other levels
     - ``rtl/lsu_slice.v``
   * - ``sram_pairs``
     - SRAMs in west-to-east pairs whose pins face each other
     -
   * - ``keepout``
     - no cell within the SRAM halo
     - ``macro_halo`` in ``flow/scripts/macros.tcl`` (1.08 um)
   * - ``partition_row``, ``channel`` (top)
     - ``u_slice0``, ``u_slice1`` (MY), ``u_frontend``, ``u_slice2``, ``u_slice3`` (R0) in one row, channels at most 12 um
     -
   * - ``pin_place``, ``pin_side``, ``pin_height``
     - top: ``col_`` north, ``bank_`` south, ``lrq_`` east, the rest west, west and east pins within 45 um of the south edge; slice: ``bc_in_`` west, ``bc_out_`` east, the rest south; front end: ``col_`` north, ``bcw_`` west, ``bce_`` east, the rest south
     -
   * - ``pin_layer``, ``supply_layer``, ``signal_layer``
     - no pin, strap or wire above M6 in a partition or above M7 at the top
     - ``[routing]`` of ``signoff/LEVEL.limits.toml``
   * - ``flow_layers``
     - the flow routes signals up to the same layer
     - ``set_routing_layers`` in ``flow/scripts/place.tcl``
   * - ``scan_ports``
     - ``scan_en``, ``test_mode`` and 12 chains at the top, 2 in each partition
     -
   * - ``chains``
     - once the flops are scan flops: every flop a scan flop, each chain from ``scan_in[i]`` to ``scan_out[i]`` through buffers, inverters and partitions, every scan flop on a chain, no chain ending on a synchronizer's first stage
     -

Starting utilization is the synthesized netlist's standard-cell area over the database's core area less the SRAMs, as when the flow sized the outline.
Taps, end caps, fill and decaps are left out.
The 1-point tolerance covers the rounding of the width to the 0.432 um block grid (0.1 point) and the slice's floor of four SRAMs and two channels in width.
The script also prints the utilization of the database's own cells, with scan flops counted at the area of the plain flop that they replaced, so that the growth through placement can be seen.
Until the flow swaps in scan flops the script prints that the chains are not stitched yet, and with ``STITCHED=1`` that line is a miss.

The script was run on the slice's database after the power grid (``build/lsu_slice/base/4_pdn.odb``), where all 18 items passed with a starting utilization of 41.0%.
To see it fail, a wrong copy of that database was written to ``build/constraints/bad/lsu_slice_bad.odb``, with the second SRAM turned to MY and ``bank_valid[0]`` moved to an M7 pin on the north edge:

.. code-block:: tcl

   read_db build/lsu_slice/base/4_pdn.odb
   set block [ord::get_db_block]
   set sram [$block findInst {u_sram_stage.g_sram\[1\].u_sram.u_ram}]
   $sram setPlacementStatus PLACED
   $sram setOrient MY
   set bterm [$block findBTerm {bank_valid[0]}]
   foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
   set bpin [odb::dbBPin_create $bterm]
   odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M7] 100000 87500 100064 87840
   $bpin setPlacementStatus PLACED
   write_db build/constraints/bad/lsu_slice_bad.odb

The check then failed with exit status 1:

.. code-block:: text

   MISS  sram_pairs     not facing: u_sram_stage.g_sram\[0\].u_sram.u_ram pins east, u_sram_stage.g_sram\[1\].u_sram.u_ram pins east, -19.25 um channel
   MISS  keepout        354 cells within 1.08 um of u_sram_stage.g_sram\[1\].u_sram.u_ram: ...
   MISS  pin_side       1 pins on the wrong edge: {bank_valid[0] on north, expected south}
   MISS  pin_layer      1 pins above M6: {bank_valid[0]}
   check_floorplan: FAIL, 4 of 18 items missed

A wrong copy of the flow's scripts in ``build/constraints/bad/flow``, with the slice starting at 45% in ``plan.tcl`` and ``set_routing_layers -signal M2-M7`` in ``place.tcl``, failed with ``FLOW_DIR=build/constraints/bad/flow``:

.. code-block:: text

   MISS  utilization    the flow starts at 45.0%, not the target; 41.0%: 32029 synthesized cells, 4440 um2, over 10823 um2 free (target 41%, flow 45%, within 1 point)
   MISS  flow_layers    the flow routes signals to M7, the limit is M6
   check_floorplan: FAIL, 2 of 18 items missed

A database path that does not exist ends the run at once with ``MISS input``, and exit status 1.

On the flow's own databases the front end after placement (``build/lsu_frontend/base/6_place.odb``) passed all 8 items, at 47.9% starting utilization and 51.4% after placement.
The slice after global placement (``build/lsu_slice/base/5_global.odb``) met its 41.0% start but missed the keep-out around all four SRAMs, with 9, 52, 48 and 43 cells within 1.08 um of them, mostly buffers that the placer added.
The flow sets the halo only for the taps, so the placer needs its own keep-out around the SRAMs.
