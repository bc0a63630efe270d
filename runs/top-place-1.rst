top-place-1: the top with the partitions as blocks
==================================================

The top placed its 11,443 synthesized cells around the five blocks, each read as its abstract (``write_abstract_lef -bloat_occupied_layers``) and its slow-corner Liberty model (``write_timing_model``) from the placed partition.
The collector's and the banks' top pins follow the partition pins straight above or below them (2,614 of 3,070 pins), and the nets between them stay unbuffered.

Unconstrained endpoints
-----------------------

Global placement stops at the top on eleven endpoints that ``check_setup`` finds unconstrained::

    Warning: There are 11 unconstrained endpoints.
      scan_out[0]
      ...
      scan_out[9]
      u_reset_tree.u_reset_sync.u_sync.stage1$_DFF_P_/D

The partitions tie their ``scan_out`` low until the chains are stitched, so their timing models have no arc to those pins.
The reset synchronizer's first stage takes ``rst_n`` on its D input (the flop's synchronous reset with ``d`` tied high), and the top SDC bounds ``rst_n`` with ``set_max_delay`` only, without an input delay.
Both need a change outside the flow, so the top runs with ``UNCONSTRAINED_ENDPOINTS_tarland_lsu=report``, which lists them and goes on.

Runs
----

The first run failed in legalization on one cell::

    [INFO DPL-0035]  output8474
    [ERROR DPL-0036] Detailed placement failed.

It was the output buffer of ``col_ready``, which top logic drives (the front end's ready gated by ``rst_n``), so its pin had been spread over the front end on the north edge, where no row lies within reach.
Such a pin now goes over the channel west of the front end, whose rows reach the north edge.

The second run was legal and met timing, with heavy congestion:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - Cell area (um2)
     - Overflow after 5 rounds
   * - top-place-1, second run
     - 0.048
     - 0.000
     - 0.010
     - 13,482
     - 1,989.8
     - 61,878

::

    M2              531132        270283           50.89%             7 /  0 / 37744
    M3              650515         99866           15.35%             1 /  4 / 8116
    M4              506980        193990           38.26%             5 /  0 / 9940
    M6              318098        109375           34.38%             4 /  0 / 5561
    Total          2791786        725476           25.99%            18 /  8 / 61878

All of it lay between x = 200 and 450 um.
Global placement had put 7,400 of the top's cells into the strip under slice 1 and the west half of the front end, and 2,964 into the two channels beside slice 1, against 2,169 within 50 um of the west edge.
The completion table is pulled toward the slices and the front end that feed it, and the strip is only 12.1 um tall, while the channels carry the broadcast across.

The 24 um west region of the plan, about 2,400 um2 of rows, cannot hold the top's 1,695 um2 of logic at a workable density.
The floorplan now sizes it like a partition, at 50% of the top's synthesized cell area over the outline height (33.696 um), and hard blockages keep global placement out of the strip and the channels.
Repair buffers still legalize there, since the placement stage deletes the blockages before legalization.
