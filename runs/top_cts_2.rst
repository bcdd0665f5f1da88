Top clock tree with bank branches
=================================

Stage ``top-cts`` on the placement of run ``top_place_3``, with the views of
the routed bank (insertion delay 253.2 ps at SS from its model).

Tree
----

In run ``top_cts_1`` the tree builder put the banks and the clock gates on
one macro tree and balanced it against the register tree with the bank's
insertion delay. It did so with chains of up to 16 delay buffers of 25 ps on
both trees, so the top's flip-flops were clocked at 722 ps on average, and
the 5% late derate on that latency cost hold buffers on every port input.

The stage now takes the bank and register-file clock pins off before the
tree is built. The tree then holds the flip-flops and the 16 clock gates
alone (eight delay buffers), and every gated branch lies within 19 ps of the
free-running flip-flops. Each macro clock pin then gets its own buffer beside
it. A register file is fed from the free-running tree net whose arrival and
place suit it best, 45 ps ahead of the flip-flops. Each bank is fed from a
branch buffer of its own at the clock port, aimed at the flip-flops' mean
less the bank's insertion delay. The bank pins first came out 24 to 93 ps
behind that aim, since the clock port sits at the notch corner and three bank
pins lie over 100 um from it. One buffer at the root of the rest of the tree
took the flip-flops from 406.6 to 425.6 ps, and that also unloaded the root
net::

    tree root delayed by 1 buffers: flip-flops at 425.6 ps
    u_bank0/clk: 181.5 ps, aim 172.3 ps
    u_bank1/clk: 168.6 ps, aim 172.3 ps
    u_bank2/clk: 158.2 ps, aim 172.3 ps
    u_bank3/clk: 178.7 ps, aim 172.3 ps

The bank flip-flops therefore lie within 15 ps of the top's mean by the
bank's model. The register files lie 44 to 55 ps ahead of the flip-flops.

Repair
------

.. list-table::
   :header-rows: 1

   * - After
     - SS setup WNS, TNS
     - SS hold WNS
     - FF hold WNS
     - Hold buffers
   * - Tree (``top_cts_1``)
     - -340.2 ps, -3,692.4 ps
     - -91.2 ps
     - -79.5 ps
     -
   * - Repair (``top_cts_1``)
     - -99.9 ps, -809.9 ps
     - +0.7 ps
     - -25.4 ps
     - 19,510
   * - Tree (this run)
     - -260.0 ps, -8,229.9 ps
     - -70.2 ps
     - -61.4 ps
     -
   * - Repair (this run)
     - -64.4 ps, -2,751.8 ps
     - +10.9 ps
     - +0.2 ps
     - 7,046

Setup repair reached +20.2 ps before hold repair. The worst hold misses were
the ``rsp_`` port registers (-70.2 ps), whose inputs have a minimum delay of
zero at the mean clock arrival while their clock comes 5% late by the
derate. Hold repair then put an HB4 cell (133 ps at SS) on the shared stem of
``gnt_ready``, whose fan-out of 85 slot register enables in ``u_admit`` now
misses setup by up to 64.4 ps::

    Startpoint: gnt_ready (input port clocked by clk)
    Endpoint: u_admit.slot[0][12]$_DFFE_PP_
         3    3.9  101.5  132.8  992.0 ^ hold15370/Y (HB4xp67_ASAP7_75t_R)
                             -64.4   slack (VIOLATED)

Like ``dlv_ready``, ``gnt_ready`` is the receiver's ready input of a
valid/ready channel and reaches the output register in the same cycle. The
global-route stage repairs setup once more after its hold repair.

Design area rose from 75,601 to 76,925 um2. Not run in this stage: extracted
timing, and the shift mode with its own constraints.
