r02: first placement at LANES = 64
==================================

Run: ``make place`` of revision A on the r01 netlist (RTL of commit e7da420, LANES = 64), 8 threads,
slow and fast corners.

Global placement and the stock resizer left the warp's interpolation as the worst path::

    Startpoint: u_warp/s6_fy[3]$_DFF_P_
    Endpoint: u_warp/s7_luma[14]$_DFF_P_
                                     -96.23   slack (VIOLATED)

The path is the vertical interpolation, fy * (h1 - h0) and the add, in one stage of about 25
levels. The placement's own repair (``place_repair.tcl``, setup repair at both corners with SLVT
allowed) brought the slow corner to -0.1 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - WNS slow (ps)
     - TNS slow (ps)
     - WNS fast (ps)
   * - global placement
     - -91.6
     - -12,356
     -
   * - resizer
     - -103.6
     - -8,453
     -
   * - detailed placement
     - -96.2
     - -7,482
     -
   * - after placement repair
     - -0.1
     - -0.1
     - 154.9

Core 64,575 um2 at 50.0% utilization. The path was fixed in the RTL rather than left to
repair (r03). Hold, congestion and routing were not run.
