Bank with repair margins and a buffering ECO
============================================

The bank of run ``bank_route_2`` was taken again from its clock tree database
through ``make bank-grt bank-route bank-eco bank-final bank-views`` in a build
folder of its own, with the global-route and ECO stages of commit 870d6a2,
and then ``signoff run signoff/rob_bank.toml --record``.
Placement and the clock tree are those of run ``bank_route_2``.

Causes
------

Run ``bank_route_2`` failed electrical on one slew (335.6 ps against 320 ps
at the ``rd_data[553]`` output buffer) and one capacitance (23.57 fF against
23.04 fF on ``store_addr[4]``). Its global-route repair found neither, since
both nets were within their limits on global routes, and the detailed routes
came out 5 to 17% longer. Its FF hold of +0.5 ps also left no room for flat
timing, which reads hold inside a block a few ps worse.

The flow's timing also chose another register as the reference of the port
budgets than sign-off does. The budgets count from the register nearest the
mean clock arrival, and the constraints were read before any wire was
estimated, which picked a register 11 ps early. The global-route, ECO and
final stages now read the constraints after the parasitics.

Changes
-------

- Global route: ``repair_design`` keeps 20% of the slew and capacitance
  limits in hand, hold is repaired to a 12 ps margin, and after the new route
  ``repair_design`` runs once more on the new routes.
- ECO: after the threshold swaps, hold buffers and HB1 delay cells on the
  endpoints still under 8 ps of FF hold (with at least 80 ps of setup), and
  buffers for any slew or capacitance miss, with the unchanged cells locked.
  Its detailed route first stopped three times with::

      [ERROR DRT-1231] Pin rd_data[575]$_DFF_P_/SE does not have access point

  on a ``scan_en`` branch that the ECO had not touched. The stage now also
  frees the wires of every signal net with a pin within 1 um of a new, moved
  or resized cell (1,304 nets), and the route then ends clean in 26 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``bank_route_2``
     - This run
   * - Electrical
     - slew 335.6 ps, capacitance 23.57 fF (fail)
     - worst slew 317 ps against 320 ps, worst capacitance 16.46 fF (pass)
   * - SS setup (func)
     - +5.0 ps
     - +17.1 ps
   * - FF hold (func)
     - +0.5 ps
     - +6.7 ps
   * - Clock skew, port skew
     - 47.3 ps
     - 61.6 ps, 45.9 ps against 50 ps at FF
   * - IR drop VDD, VSS
     - 0.36%, 0.33%
     - 0.361%, 0.333%
   * - Cells, utilization
     - 14,558, 58.0%
     - 14,912, 58.2%
   * - ECO
     - 73 swaps
     - 97 swaps, 17 hold buffers, 20 delay cells

.. image:: images/rob_bank_final_3.png

Sign-off
--------

``signoff run signoff/rob_bank.toml --record`` ends::

    SIGNOFF PASS rob_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It wrote its figures to ``runs/signoff.csv``. Power is 37.47 mW at TT, of
which 30.51 mW are the macros. DRC finds no violation and LVS passes with
none of 15,994 nets open.

The worst slew passes by 3 ps and the port skew by 4 ps, so neither leaves
much room. The insertion delay in the bank's SS model rose from 253.2 to
266.2 ps, which the top's tree of run ``top_cts_2`` was not balanced to.
