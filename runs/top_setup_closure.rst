Top setup before the ECO stage, layouts K1 and K
================================================

Release 1.0 (top layout J) met setup only through its ECO stage: the
flow's own timing read -22.2 ps at SS after the detailed route, and the
stage's path search took two rounds (503 and 360 s) to reach +5.0 ps,
trading one cell (``_38572_``, on the paths into
``u_row_pack.entry_valid[1]``) between two sizes until its 300-step limit.
This record reads the worst paths of J, names the three causes that it
found and the fixes of commit fa3ff7a, and gives the layouts made on the
way. Every layout here starts from the same placement as J (the placement
script did not change). The flow's figures are from
``build/jpe_top/*_summary.txt`` and the stage logs; sign-off figures from
``build/signoff/jpe_top/report.json``.

The worst paths of layout J
---------------------------

From ``6_final_paths.txt`` (routed, before the ECO stage, SS):

* ``m_axis_tready`` to ``u_row_pack.read_select[0]``, ``[7]``, ``[6]``,
  ``[5]``, ``[3]``, ``entry_valid[1]`` and ``read_pointer``: -22.2 to
  -9.2 ps. Each path carries hold buffers: one of 31 ps on the port and
  20 to 61 ps more in front of each register.
* ``g_engine[0].u_engine/res_valid`` to ``u_collect.result_data[52]``:
  -13.0 ps, launched by an engine whose clock came late.
* ``u_collect.read_pointer`` to ``u_row_pack.beat_data[7]`` and ``[169]``:
  -7.3 and -0.2 ps, wide selects through buffer trees with slews of 100 to
  146 ps.

Causes
------

Engine clock start. The tree stage put one buffer ahead of each engine's
clock pin, half the gap between the view's latest insertion and its mean
arrival (18.7 ps at the pin's slew). The engines' registers' mean, taken
as the pin's arrival at SS plus the view's mean arrival inside the engine
at the pin's slew, against the mean of the top's registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout J, wires timed
     - Top mean (ps)
     - Engine mean (ps)
     - Gap (ps)
   * - Placement estimates, after the tree
     - 513.4
     - 544.6
     - +31.2
   * - Global routes
     - 555.3
     - 573.5
     - +18.2
   * - Routed and extracted
     - 483.5
     - 512.6
     - +29.1

The placement estimates read both means about 30 ps above the routed
wires but the gap within 2 ps of them; the global routes read the tree
72 ps slow. The buffers' 22 to 26 ps made most of the gap. Flat timing's
reference register lay 21 to 24 ps after the top's own, and the ECO stage
raised every core-clock port budget by 24.5 ps to keep flat timing
(+0.4 ps on J).

Hold padding from the global routes. The global route's hold repair met
``m_axis_tready`` to ``u_row_pack.read_select[1]`` at FF with the input's
reference register and the capturing register 74.7 ps apart (320.9 and
395.6 ps); on the routed wires they are 55.9 ps apart (270.7 and 326.6
ps), and the same path, with the 14 ps port buffer that the repair put
on, holds by +21.8 ps. The padding put on for the difference is what the
stream-out paths carry in setup.

No setup repair on the global routes. The tree stage repaired setup on
placement estimates (J: -0.0 ps), and the global routes read -33.0 ps;
the global-route stage repaired hold alone. The comment there named a
setup repair that resized the whole design and added 9,500 buffers on an
earlier layout.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout (flow timing, SS)
     - Global route, before and after its repairs (ps)
     - Routed, before the ECO stage (ps)
     - After the ECO stage (ps)
     - Flat reference against the top's (ps)
   * - J (release 1.0)
     - -32.8, -33.0
     - -22.2 (TNS -148.4)
     - +5.0, hold +7.0 at FF
     - +21 to +24 later
   * - K1: measured engine start, first form
     - -35.6, -35.6
     - -18.0 (TNS -141.5)
     - +10.5 after one round of the path search (50 s)
     - 2 to 3 earlier
   * - K: measured start; setup repair on the global routes
     - -40.7, +0.6
     - +13.7 (TNS 0.0)
     - +13.7, hold +9.3 at FF and in test mode
     - 4 to 6 earlier

K1 measured the two means but kept a buffer on engine 0 that overshot
(from 16 ps before the top's mean to 16.5 ps after); its worst paths moved
to ``u_row_pack.phase`` to ``u_row_pack.beat_data``, a select fanning out
through four BUFx2 stages (slews up to 156 ps) and AO331x1 cells driving
15 fF. K's tree stage keeps a buffer only where it brings the engine
nearer the mean, and takes none: the estimates put the engines from 16 ps
before to 7 ps after the top's mean (497.5 to 519.9 ps against 513.4 ps).
Its global-route stage's setup repair resized 104 cells (93 up), moved 74
cells off the most sagging rails and added 12 hold buffers, and the hold
repair then added 747; 759 repair cells in all (J: 866), 16 tracks of overflow over the router's
reserve and none over the real tracks. The routed top met setup before
the ECO stage, which changed only hold cells (168 in its first round, 5 in
its second; test-mode hold went from -0.2 to +9.3 ps) in 29 and 25 s.
Top cells: 41,735 (J: 41,933).

The flow is repeatable at its pinned eight threads: K came out the same,
file for file (``7_eco.def`` and ``7_eco.v``), in three builds: with the
repair options in the stage script, with them in the hook, and from the
committed scripts.

A probe of a changed placement
------------------------------

To see whether the margin holds when the placement moves, the flow of
commit fa3ff7a ran once more with the global placement's density at 0.56
in place of 0.55 (a scratch copy, not committed). Placement read +19.2 ps
(K: +16.2 ps) and the tree came out about 50 ps longer (top registers'
mean 562.2 ps on the estimates, against 513.4 ps); no engine took a delay
buffer. The global routes read -49.2 ps before their repairs and -0.0 ps
after (850 repair cells). The routed top read -0.0 ps at SS (TNS 0.0 ps)
before the ECO stage, and the stage, which repaired test-mode hold from
-17.1 to +8.8 ps, left setup at -0.0 ps: its setup repair, aiming 1 ps
above zero, changed no cell for a miss of under 0.05 ps. Top cells:
43,511. So a placement change of this size kept the routed top within a
few picoseconds before the ECO stage, but not above zero after it.

Not taken
---------

* The router's own repair of routed timing, on J's routed database with
  the raised budgets: 79 s, from -46.8 to -18.8 ps (-6.8 ps on the
  project's budgets), with 1,522 buffers added for its own crosstalk
  edges on nets into and over the engines, which no limit asks for.
* The new ECO stage on J's routed database (one round, 59 s): -22.2 to
  -13.0 ps, where the former path search reached +5.0 ps in two rounds.
  The stage is now meant for the last few endpoints; a layout that misses
  by 20 ps before it, as J did, would stay open.

Sign-off and own checks on K
----------------------------

``signoff run signoff/jpe_top.toml --only slack,electrical`` on K (501 s):
slack passes, setup +18.4 ps (``u_collect.slot_full[6]`` to
``u_row_pack.beat_data[7]``), hold +8.4 ps; electrical passes at every
corner, worst slew ``g_engine[7].u_engine/in_last`` 0.3165 ns against
0.3199 ns at SS (J: 0.2852 ns on another pin). That pin's driver is the
held inverter at the spine's foot, already the largest size; the flow
reads it at 210.8 ps. Its margin of 3.4 ps is the thinnest of the layout.

``make flat-timing port-skew`` on K: flat timing passes in every mode and
corner, func and bist +7.9 ps setup at SS (J: +0.4 ps) and +7.7 ps hold
at FF, shift +457.4 and +546.5 ps; port skew passes, largest 18.9 ps
against 35.7 ps (the engine side of the trunk at SS; J: 33.0 ps).

The top's whole run on K (``signoff run signoff/jpe_top.toml --record``,
63 minutes, commit fa3ff7a) is SIGNOFF PASS with 29 checks passing: setup
+18.4 ps and hold +8.4 ps in every mode, IR 1.50% VDD and 1.68% VSS at
peak load, 341.5 mW at TT on the peak run, DRC on 434 of 2,166 windows,
LVS, levels and goals. ``make equiv own-checks`` then passed on the same
build in 4.3 minutes (IR sum 1.68% and 1.87% against 2.4%, 326,935 cells,
top stitching 1.98%), and ``make handoff`` passed all 32 view checks in
3.4 minutes.

::

    PASS  slack        66 of 66 items passed, 775 s
    PASS  drc          3 of 3 items passed, 3768 s
    SIGNOFF PASS jpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Still open
----------

* Placement got no region or guide constraints. K meets setup before the
  ECO stage without them; the probe above, with another placement, came
  to -0.0 ps before and after the ECO stage.
* The engine-input slew margin above.
