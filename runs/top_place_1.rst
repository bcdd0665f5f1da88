First placement of rob_top
==========================

Commit abc3a97, ``make top-place top-image`` after ``make ci`` on a clean
checkout, with the four banks by the abstract and slow-corner model of the
placed bank.

The L is 246.672 x 432.000 um, from the placed bank of 117.072 x 135.810 um
with channels of 11.988 um and 11.880 um (the site and row grid), and the
notch is the true northeast quarter from (123.336, 216.000). The banks stand
at R0 (``u_bank0``), MX (``u_bank1``, ``u_bank2``) and MY (``u_bank3``), and
the five register files below the notch with ``u_qp_ram`` nearest the inner
corner. The 534 ``rsp_`` pins are spread over 68.2 um of the west edge on M6
and the 551 ``dlv_`` pins over 70.4 um of the south edge on M7.

.. image:: images/rob_top_place.png

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Top cells after synthesis
     - 69,416 (13,772 flip-flops), plan 16,000
   * - Utilization of the L outside the banks
     - 70.3% (69.0% of the rows before repair)
   * - Scan chains
     - 8 top chains of about 1,722 flip-flops, bank chains on ``scan_out[15:8]``
   * - WNS, TNS (setup, SS, func)
     - -39.0 ps, -69.8 ps
   * - Worst hold, ideal clocks
     - +17.7 ps

The top's cells do not fit the planned top region of about half a bank. They
fill the channels and the strip beside the west arm as well, and placement
legalizes only with no cell padding. The L can be kept only if the cell
count falls; otherwise it grows at RTL freeze.

The first top placement, on the RTL of commit 2511a47 with the top scripts
still in progress, showed WNS -323 ps and TNS
-481 ns, nearly all on the admission decision::

    Startpoint: u_admit.s2_qp[1]$_DFFE_PN_
    Endpoint: g_bank[2].u_fl_queue.credit_owed[1]$_SDFF_PN0_
                                -323.3   slack (VIOLATED)

The held cells of the requesting queue pair were matched and summed after
the late QP word, and the grant then ran on into the credit logic of the
free-index queues and into the tag record inputs. The RTL now sums held a
stage early, returns credits from the pops of the cycle before and writes the
tag record a cycle after the grant. The scan outputs of the tip bank then
missed their func budget of half a period by 55 ps; they carry test data only
in shift and keep 30% in func. What remains is the ingress skid select into
the encoders::

    Startpoint: u_ingress.skid_valid$_SDFF_PN0_
    Endpoint: u_ingress.beat_code[572]$_DFF_P_
                                 -39.0   slack (VIOLATED)

Two slew violations remain after repair (923 ps at one flip-flop D pin and
471 ps at a scan input). Not run: timing repair, clock tree, routing, hold at
FF and the early sign-off on the placed top (it ran on the synthesized
netlist in CI and passed).
