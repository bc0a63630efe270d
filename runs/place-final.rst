place-final: the last placement of every level
==============================================

After the pin fix (``pins-1.rst``) the flow ran every level from pin placement on, at four threads, with ``make -j2 -f flow/flow.mk NUM_CORES=4 UNCONSTRAINED_ENDPOINTS_tarland_lsu=report tarland_lsu-place``.
Timing is at the slow corner (SS, 0.63 V, 100 C) with the SDC's 33 ps setup uncertainty, 5% derates on cells and nets (10% on the SRAM, which has only a typical view), ideal clocks and placement parasitics.
The target is a worst setup slack of -0.055 ns or better at every level.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells
     - SLVT cells
     - Cell area (um2)
     - Overflow after 5 rounds
   * - ``lsu_slice``
     - -0.002
     - -0.003
     - 0.033
     - 36,262
     - 144 (0.4%)
     - 4,938.9
     - 15,484
   * - ``lsu_frontend``
     - 0.014
     - 0.000
     - 0.000
     - 35,729
     - 5
     - 4,615.3
     - 0
   * - ``tarland_lsu``
     - -0.033
     - -0.033
     - 0.006
     - 13,076
     - 12
     - 1,948.2
     - 2,478

The top's figures rest on the partitions' abstracts and slow-corner models written from their placed databases, with ideal clocks, so they are estimates.

Worst paths
-----------

In the slice every failing path is the serializer's loop in ``lsu_slice_serializer``, one cycle of find-first, row select and 32-lane compare from the remaining-lane register back to itself, 25 cells deep, 7 of them buffers that placement added on its long nets::

    Startpoint: u_serializer.pending[32]$_DFF_P_
    Endpoint: u_serializer.pending[58]$_DFF_P_
                                        -1.942   slack (VIOLATED)

The same start point also reaches the input FIFO's clock gate enable (``u_fifo.g_entry[1].u_gate.u_icg``, -0.6 ps), since the FIFO pops on the serializer's last group.

In the front end the worst paths are the broadcast outputs, and one register drives both copies of ``valid``: synthesis merged the west and east copies, which are equal, so ``bce_valid`` comes from ``u_broadcast_west.valid`` across the block (13.5 ps of slack).

At the top the only failing path is the scan enable, from the west pin to slice 3, 800 um away, which the implementation SDC times at the mission clock::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk)
                                       -33.189   slack (VIOLATED)

The completion relays, which failed in top-place-2, now have 62 ps of slack.

Repeatability and CI
--------------------

The partitions' global placement and placement stages were also run once at one thread by mistake, and gave the same figures in every column above, overflow included.
``ci/flow_slice.sh`` ran twice from a copy of ``flow/``, ``rtl/`` and ``ci/`` with no ``build/`` folder, at eight threads, synthesis included: it passed in 405 s, and with the final scripts in 477 s, on a machine that other jobs shared.
