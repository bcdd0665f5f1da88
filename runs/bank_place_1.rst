First placement of rob_bank
===========================

Commit 2511a47, ``make bank-place bank-check bank-early`` as ``make ci`` runs it.

The bank synthesized at the slow corner to 9,995 cells, of which 2,989 are
flip-flops, against the plan's estimate of about 22,000. The estimate counted
on a larger share of logic around the macros than the RTL needs: the staging
entries, the port registers and the output register hold most of the
flip-flops, and the free list is small. ``STAGE_DEPTH`` stays at 3, the upper
end of the accepted range, which comes nearest the estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Cells after synthesis
     - 9,995 (2,989 flip-flops)
   * - Die and core
     - 117.072 x 135.810 um, core 114.912 x 133.650 um
   * - Start utilization
     - 54.0% (flip-flops counted as scan flip-flops)
   * - Placed utilization
     - 55.5%
   * - Scan chains
     - 2, of 1,495 and 1,494 flip-flops
   * - WNS, TNS (setup)
     - +109.0 ps, 0
   * - Worst hold, ideal clocks
     - +10.7 ps

The six macros stand unturned in columns with their pin edges facing the
logic: two facing pairs of payload macros, the check-bit macro above the west
column and the free-list macro above the column nearest the pins. A band of
rows 5.4 um high runs along the north edge, because the M5 straps over a
full-height macro column otherwise reached no row and the grid check failed.

.. image:: images/rob_bank_place.png

The worst setup paths are the output ports against their 60% outside budget::

    Startpoint: rd_data[95]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: rd_data[95] (output port clocked by clk)
                                 109.0   slack (MET)
    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_free_list.write_pointer[1]$_SDFFE_PN0P_
                                 111.4   slack (MET)

The worst path between registers has +270 ps (a staging hit into the read
data), and the paths into the payload SRAM inputs +311 ps. The early sign-off
run on this database passed its sdc, constrained, exceptions and placement
checks.

Not run: clock tree, routing, DRC, and timing at FF. The scan chains are
ordered from a coarse placement, so some scan wires load functional outputs
(``rd_data[118]`` sees 14.7 fF); they are to be stitched again after global
placement. ``scan_en`` reached placement as a chain of 20 buffers of about
1.06 ns, harmless at the 100 MHz shift clock; a proper tree is still to do.
