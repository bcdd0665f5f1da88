Clock balance: what the end of the global-route stage keeps of it
=================================================================

The global-route stage balances the clock's leaves on its first global
route (``flow/scripts/clock_balance.tcl``). Sign-off and ``make skew``
judge the arrivals on the final route, which follows the stage's last full
global route. These trials compare the two on the databases of record
``clean_build_2`` (the RTL of commit e9b7211, copied out of its build
folder before clean build 3 overwrote it) and on clean build 3's stage
database. Each ran in a build folder of its own, one thread, with scripts
outside the repository built from the flow's own (the balance procedures,
the libraries of ``top_back_corners.tcl``, the stage's routing layers and
adjustments). Arrivals are at SS on global-route parasitics.

Clean build 2: the balance does not last
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Database and step
     - Earliest
     - 1%
     - Median
     - 99%
     - Latest
   * - Stage, after its four leaf rounds (``clock_balance_grt.txt``)
     - 426.2
     - 492.5
     - 502.0
     - 529.2
     - 543.9
   * - First session's database (``5_1_grt_setup.odb``), every net
       routed again
     - 380.6
     - 417.9
     - 479.5
     - 508.7
     - 536.4
   * - Trial A: the tree stage's database, a global route, the stage's
       gate and leaf steps (1,853 cells)
     - 415.6
     - 478.3
     - 489.0
     - 503.7
     - 517.9
   * - Trial A, then every net routed again
     - 432.0
     - 472.0
     - 501.5
     - 517.5
     - 525.4
   * - Trial B: the first session's database routed again, four more
       leaf rounds (1,351 cells)
     - 401.7
     - 490.8
     - 501.0
     - 530.5
     - 548.8
   * - Trial B, then every net routed again
     - 418.2
     - 491.5
     - 504.4
     - 542.1
     - 552.8

A full global route keeps what the balance did (trials A and B). Trial A
differs from the stage in two ways: it has no bank pin buffers, and the
clock nets keep their non-default rules, which the stage takes off. The
loss therefore comes from one of those or from the first session's steps
after its balance: the bank clock delays, ``repair_design`` and the setup
repair on incremental routes. The same delay cells stand before and after
those steps; the setup repair made four clock buffers SLVT
(``clkbuf_0_clk``, ``clkbuf_1_1__f_clk``, ``clkbuf_leaf_0_clk`` and
``delaybuf_4_clk``). On the first session's database routed again, 90
leaf nets lie more than 50 ps ahead of the stage's aim of 502.3 ps; the
15 that the script listed are all leaves of ``u_egress``'s output clock,
whose registers drive ``dlv_data``. The cause was not found.

Trial C runs the stage's hold session on the first session's database
(``top_back_grt_hold.tcl`` with four leaf rounds after its first global
route). The rounds cost setup ahead of the session's repairs: SS setup
went from -73.5 to -133.8 ps (TNS -422.5 to -506.6 ps), FF hold from
-43.7 to -33.3 ps. At the end of
the session, after its repairs and the stage's full global route: SS setup
-50.2 ps (TNS -179.9 ps), FF hold -24.4 ps (TNS -1,785.3 ps), and the
flip-flops at 427.4 earliest, 1% 493.5, median 510.4, 99% 549.7 and 584.2
ps latest. The early end held, but the latest flip-flop moved from 548.8
to 584.2 ps, so a balance ahead of the hold session's repairs is not
taken.

Clean build 3: a few flip-flops on upper nets
----------------------------------------------

At the end of clean build 3's stage 13,793 of the 13,828 flip-flops lie
between 460 and 529 ps, so the loss of clean build 2 did not recur there.
Its 8 earliest flip-flops, 397.0 to 447.9 ps, hang on upper nets of their
trees beside the buffers of the leaves below (for example
``clknet_2_2__leaf_u_egress.g_entry[6].u_gate.gated_clk``, 15 loads over
89 um). The leaf step takes each clock net that drives a flip-flop as one
branch with every flip-flop below it, and delays it only while all of
them are ahead of the aim; the later flip-flops below such a net keep it
from ever being delayed. The latest flip-flops are ``u_admit`` registers
on two leaf nets of 74 and 79 um with 199 ps of clock slew at SS. Their 12
flip-flops each lie within 10 um, at y = 233 to 247 um beside the notch's
inner corner (``u_admit.slot``, and the ``gnt_data``, ``gnt_tag`` and
``gnt_qp`` port registers), while the two leaf buffers stand at y = 171.4
and 171.7 um, as they already did in the tree stage's database
(``clknet_leaf_75_clk_regs`` and ``clknet_leaf_76_clk_regs``, read with
OpenROAD's database calls). The clusters meet the leaf limits; the buffers
were placed 62 to 75 um away.

Trial D: two rounds of the leaf step on clean build 3's stage database
------------------------------------------------------------------------

For this trial the leaf step gives the flip-flops of an upper net a
branch of their own, whose delay cell drives only them. Trial D reads
clean build 3's ``route/5_1_grt.odb``, takes out the fill, routes every
net again with the stage's layers and adjustments and runs two rounds of
the leaf step at the stage's 90th-percentile aim (494.3 ps):

.. list-table::
   :header-rows: 1

   * - State
     - Earliest
     - 1%
     - Median
     - 99%
     - Latest
     - SS setup
     - FF hold
   * - Before
     - 398.3
     - 466.6
     - 484.4
     - 507.8
     - 531.4
     - -34.9 ps
     - -10.2 ps
   * - After two rounds (682 delay cells)
     - 444.0
     - 483.6
     - 493.6
     - 507.0
     - 522.3
     - -29.5 ps
     - -10.1 ps

The step found 8 upper nets with flip-flops of their own, one flip-flop
each. Round 0 delayed 616 of 1,226 branches and round 1 another 66.

Taken into the flow: the leaf step's branches of upper nets
(``clock_balance.tcl``), and two leaf rounds after the stage's last full
global route (``top_back_grt_finish.tcl``, ``CLOCK_BALANCE_FINAL_ROUNDS``),
ahead of the fill, so that the routes that the detailed route follows are
the balanced ones. The leaf buffers placed far from their clusters, as those of
``u_admit``'s registers, remain open. The change has not yet run in a whole stage; it
takes effect in the next run of the global-route stage, and clean build 3
runs on at f5defa2 without it.

Not run
-------

A detailed route of any trial, and any trial on clean build 3's
databases.
