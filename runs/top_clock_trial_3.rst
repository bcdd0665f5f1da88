Late port registers: their cause, and faster clock cells above them
===================================================================

Sign-off's port skew on run ``top_route_6`` was 59.1 ps at SS against 50 ps
(61 of 1,398 port registers over, the worst ``u_egress.dlv_data[4]``). This
trial finds where those registers lose their time and tries two fixes: a
step of the global-route balance that moves a late clock gate up the tree,
and faster clock cells above the late registers on the routed, extracted
top. Both ran on run 7d's databases (the flow of commit f49113e) with the
scripts of this commit, one thread each.

Where the time goes
-------------------

``build/exp9/portregs.tcl`` (not committed; a report, not a check) lists the
flip-flops on paths from the data inputs or to the outputs and their clock
arrival at SS, on run 7d's final database and SPEF: 1,399 registers, mean
499.5 ps, earliest -29.7 ps, latest +58.9 ps; 61 are more than 50 ps from
the mean, all of them ``u_egress`` output registers (``dlv_data``) behind
the output clock gate ``u_egress.u_out_gate``. The clock path of
``u_egress.dlv_data[11]`` (SS, extracted)::

    u_egress.u_out_gate.u_icg/GCLK (ICGx1)          255.7
    clkbuf_0_u_egress.out_clock/Y (BUFx24)          293.1
    clkbuf_1_1_0_u_egress.out_clock/Y (BUFx24)      327.8
    clkbuf_2_2__f_u_egress.out_clock/Y (BUFx24)     362.4   12 loads, 50.2 fF
    clkbuf_leaf_2_u_egress.out_clock/A              419.2   wire 56.8 ps, slew 189.6 ps
    clkbuf_leaf_2_u_egress.out_clock/Y (BUFx24)     471.4   17 loads

The net of ``clkbuf_2_2__f_u_egress.out_clock`` runs 147 um (82 um on M5,
47 um on M6) from its driver at x = 136.8 um, in the hub column, to five leaf
buffers at x = 89 to 102 um, and it also feeds four delay cells of the
global-route balance. Under the gate the tree has four buffer levels, where
the other gated branches have two or three.

On the global routes of the same run (``5_1_grt.odb`` routed again in full,
``build/exp9/late_trial.tcl``) every port register lay within -20.6 and
+28.5 ps of the mean (483.8 ps). Extraction put the late leaves about 46 ps
later than the global routes' estimate, so a balance on global routes does
not see them.

Fix 1: late clock gates move up the tree (global route)
-------------------------------------------------------

Step ``gates`` of ``flow/scripts/clock_balance.tcl`` was given a second rule
for the trial: a gated branch more than twice the step (20 ps) behind the aim
moves its gate's clock input to the net above its driver. On run 7d's global
routes no gated branch was late (aim 478.8 ps, the median)::

    gates round 0: aim 478.8 ps, 2 of 16 branches early, 0 late
    gates round 1: aim 478.8 ps, 0 of 16 branches early, 0 late

The rule never fired, since the lateness shows only after extraction, and it
was not kept. The trial was stopped after the gates step.

Fix 2: faster clock cells above late port registers (swap stage)
----------------------------------------------------------------

``flow/scripts/port_clock_swap.tcl`` runs in the swap stage, on the ECO's
extraction, before the setup swaps. Each port register more than 40 ps
behind the port registers' mean has its leaf buffer and the cell above it
swapped to the SL flavour (same outline and pins, so nothing is routed
again), in rounds until none is swapped. The swap stage ran on run 7d's ECO
database (``5_3_eco.odb`` and its SPEF, as in run ``top_route_6``)::

    port registers: 1399, mean arrival 499.5 ps at ss, earliest -29.7 ps, latest +58.9 ps
    round 0: 94 port registers over 40.0 ps behind the mean, 10 clock cells swapped;
             mean 498.0 ps, earliest -28.2 ps, latest +40.9 ps
    round 1: 6 port registers over 40.0 ps behind the mean, 0 clock cells swapped

Eight BUFx24 and two delay cells took the SL flavour. The earlier clock on
the ``dlv_data`` registers took SS setup from +2.6 to -56.7 ps (TNS -232.7
ps) on the paths into them; the stage's setup swaps then took it back to
+2.6 ps (230 cells, 6 undone for hold, against 171 and 14 in run
``top_route_6``). FF hold stays at -3.0 ps with TNS -8.7 ps (-13.0 ps
before). This database was not routed or signed off; the port skew figure
above is the stage's own measure, not sign-off's.

Early port registers
--------------------

The same step now also gives the cells above a port register more than the
limit ahead of the mean the next slower flavour (SL to L, L to R); a cell
above both late and early registers is left alone. Run 8's global routes
showed a port register 62 ps ahead of the mean (record ``top_grt_8``), which
the late rule alone cannot help. Trial with the limit at 25 ps instead of 40
(so that run 7d, whose earliest port register is -29.7 ps, exercises it), on
run 7d's ECO database (``build/exp9/portclk_trial.tcl``)::

    port registers: 1399, mean arrival 499.5 ps at ss, earliest -29.7 ps, latest +58.9 ps
    round 0: 136 port registers over 25.0 ps behind the mean and 99 ahead, 26 clock cells swapped;
             mean 498.7 ps, earliest -19.3 ps, latest +40.5 ps
    round 1: 74 port registers over 25.0 ps behind the mean and 0 ahead, 0 clock cells swapped

Eight cells above the early ``u_ingress`` port registers took the R flavour
(four leaf buffers and four delay cells) and two above ``u_egress`` entry 4.
Setup and hold after these swaps were not measured in this trial; the swap
stage's own setup and hold swaps follow them.
