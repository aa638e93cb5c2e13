Runs
====

Each run of the flow that decided something has a record here, and the table lists them in
order. Timing is at ss_100C_1v60 in the functional mode, with scan flops, clock gates, the 5%
derates, the 10% SRAM derate and the setup uncertainty, and with ideal clocks until the clock
tree is built. Figures that rest on the typical-only SRAM view are estimates. WNS and TNS are
those of the worst clock, named in brackets. Hold is judged only once the tree is built.
Overflow is the global router's on the placed database, where it was run. Area is the standard
cell area without taps and macros.

=========================================  ==========  ===================  ==========  ==========  ==========  ==========  ===========
Record                                     Stage       WNS (ns)             TNS (ns)    Hold (ns)   Overflow    DRC         Area (um2)
=========================================  ==========  ===================  ==========  ==========  ==========  ==========  ===========
`2026-12-20-synth-fifo-depth.rst`_         synthesis   not timed            not timed   not timed   not run     not run     415,555
`2026-12-20-first-placement.rst`_          placement   -0.579 (clk_drain)   -2.413      not timed   25          not run     593,788
`2026-12-20-first-placement.rst`_          placement   +0.107 (clk_pat)     0.000       not timed   not run     not run     595,182
`2026-12-20-stitched-placement.rst`_       placement   +0.089 (clk_pat)     0.000       not timed   not run     not run     607,305
`2026-12-20-stock-clock-tree.rst`_         clock tree  +0.070 (clk_pat)     0.000       +0.040      not run     not run     659,593
`2026-12-20-planned-clock-tree.rst`_       clock tree  +0.082 (clk_pat)     0.000       +0.051      not run     not run     662,047
`2026-12-20-global-route-layers.rst`_      global rt.  +0.01 (clk_pat)      0.00        +0.03       0           not run     671,673
`2026-12-20-shift-hold.rst`_               clock tree  +0.312 (clk_pat)     0.000       +0.047      not run     not run     677,577
`2026-12-20-placement-density.rst`_        placement   -0.077 (clk_pat)     -0.077      not timed   not run     not run     624,212
`2026-12-20-placement-density.rst`_        global rt.  -0.05 (not split)    -0.06       +0.04       0           not run     not read
`2026-12-20-clock-root-split.rst`_         clock tree  not timed            not timed   not timed   not run     not run     not read
`2026-12-20-first-full-pass.rst`_          routed      -0.711 (clk_pat)     -3.874      -0.001 ff   0           0           727,834
`2026-12-20-eco-trials.rst`_               ECO         +0.001 (estimate)    not timed   not timed   not run     not run     not read
`2026-12-20-eco-repair.rst`_               routed      -0.698 (clk_pat)     -1.114      +0.014 ff   not run     0           735,606
`2026-12-20-inverter-clock-trial.rst`_     clock tree  +0.012 (clk_pat)     not read    +0.050 ff   not run     not run     not read
`2026-12-21-views-readback.rst`_           views       -0.698 (clk_pat)     not read    +0.014 ff   not run     not run     not read
`2026-12-21-closure-pass.rst`_             placement   -1.337 (hclk)        -1.337      not timed   not run     not run     664,253
`2026-12-21-closure-pass.rst`_             placement   +0.109 (clk_pat)     0.000       not timed   not run     not run     661,847
`2026-12-21-closure-pass.rst`_             clock tree  +0.224 (not split)   0.000       +0.051 ff   not run     not run     not read
`2026-12-21-closure-pass.rst`_             global rt.  +0.21 (not split)    0.00        +0.05       0           not run     not read
`2026-12-21-closure-pass.rst`_             det. route  not timed            not timed   not timed   0           0 (router)  not read
`2026-12-21-closure-routed.rst`_           det. route  -0.426 (clk_pat)     not read    -0.099 ff   not run     0 (router)  not read
`2026-12-21-closure-routed.rst`_           routed      -0.715 (clk_pat)     -1.903      -0.037 ff   not run     0           758,405
`2026-12-21-closure-routed.rst`_           ECO trial   -0.458 (not split)   not read    +0.052 ff   not run     0 (router)  not read
`2026-12-21-closure-third.rst`_            routed      -0.469 (clk_pat)     not read    -0.070 ff   not run     0           not read
`2026-12-21-closure-third.rst`_            global rt.  -0.00 (not split)    not read    -0.379      not read    not run     not read
`2026-12-21-closure-third.rst`_            global rt.  -1.71 (not split)    -8.84       +0.034      not read    not run     not read
`2026-12-21-release.rst`_                  routed      -0.478 (clk_pat)     -0.919      +0.033 ff   not read    0           757,958
`2026-12-22-release-1-1-attempts.rst`_     placement   +1.359 (clk_pat)     0.000       not timed   not run     not run     659,279
`2026-12-22-release-1-1-attempts.rst`_     global rt.  +0.53 (not split)    0.00        +0.05       0           not run     not read
`2026-12-22-release-1-1-attempts.rst`_     global rt.  +0.67 (not split)    0.00        +0.05       0           not run     not read
`2026-12-22-release-1-1-attempts.rst`_     global rt.  +0.58 (not split)    0.00        +0.06       0           not run     not read
`2026-12-22-release-1-1-attempts.rst`_     routed      +0.782 (clk_pat)     0.000       +0.051 ff   0           0           747,872
`2026-12-22-release-1-1.rst`_              routed      +0.769 (clk_pat)     0.000       +0.051 ff   0           0           748,153
`2026-12-23-release-1-2.rst`_              placement   +1.359 (clk_pat)     0.000       not timed   not run     not run     669,986
`2026-12-23-release-1-2.rst`_              global rt.  +0.58 (not split)    0.00        +0.05       0           not run     not read
`2026-12-23-release-1-2.rst`_              routed      +0.705 (clk_pat)     0.000       +0.051 ff   0           0           764,519
`2026-12-23-release-1-2.rst`_              release     +0.705 (clk_pat)     0.000       +0.051 ff   0           0           764,519
`2026-12-23-eco-1.rst`_                    ECO         not timed            not timed   not timed   not run     9 (router)  not read
`2026-12-23-eco-1-routing.rst`_            ECO         +0.705 (clk_pat)     0.000       +0.051 ff   not run     0           764,519
`2026-12-24-eco-1-shift-skew.rst`_         views       +0.705 (not split)   0.000       +0.051 ff   not run     not run     not read
=========================================  ==========  ===================  ==========  ==========  ==========  ==========  ===========

.. _2026-12-20-synth-fifo-depth.rst: 2026-12-20-synth-fifo-depth.rst
.. _2026-12-23-release-1-2.rst: 2026-12-23-release-1-2.rst
.. _2026-12-23-eco-1.rst: 2026-12-23-eco-1.rst
.. _2026-12-23-eco-1-routing.rst: 2026-12-23-eco-1-routing.rst
.. _2026-12-24-eco-1-shift-skew.rst: 2026-12-24-eco-1-shift-skew.rst
.. _2026-12-20-first-placement.rst: 2026-12-20-first-placement.rst
.. _2026-12-20-stock-clock-tree.rst: 2026-12-20-stock-clock-tree.rst
.. _2026-12-20-planned-clock-tree.rst: 2026-12-20-planned-clock-tree.rst
.. _2026-12-20-global-route-layers.rst: 2026-12-20-global-route-layers.rst
.. _2026-12-20-shift-hold.rst: 2026-12-20-shift-hold.rst
.. _2026-12-20-stitched-placement.rst: 2026-12-20-stitched-placement.rst
.. _2026-12-20-placement-density.rst: 2026-12-20-placement-density.rst
.. _2026-12-20-clock-root-split.rst: 2026-12-20-clock-root-split.rst
.. _2026-12-20-first-full-pass.rst: 2026-12-20-first-full-pass.rst
.. _2026-12-20-eco-trials.rst: 2026-12-20-eco-trials.rst
.. _2026-12-20-eco-repair.rst: 2026-12-20-eco-repair.rst
.. _2026-12-20-inverter-clock-trial.rst: 2026-12-20-inverter-clock-trial.rst
.. _2026-12-21-views-readback.rst: 2026-12-21-views-readback.rst
.. _2026-12-21-closure-pass.rst: 2026-12-21-closure-pass.rst
.. _2026-12-21-closure-routed.rst: 2026-12-21-closure-routed.rst
.. _2026-12-21-closure-third.rst: 2026-12-21-closure-third.rst
.. _2026-12-21-release.rst: 2026-12-21-release.rst
.. _2026-12-22-release-1-1-attempts.rst: 2026-12-22-release-1-1-attempts.rst
.. _2026-12-22-release-1-1.rst: 2026-12-22-release-1-1.rst

``signoff.csv`` holds the figures of the recorded sign-off run, written by
``signoff run signoff/flu.toml --record`` on the layout of commit ``7e6e7e4``, which the release
1.2 run repeats (runs record *Release 1.2: spare cells and repeatable builds*); later runs'
record check compares with it. Earlier records are in the history of this file.

The routed layout of release 1.2 (commit ``745ac30``, equal to the layout of ``7e6e7e4``), from
the finish stage, without the supply nets and the filler:

.. image:: flu_routed.png
   :width: 600

The placed layout of the closure pass, from ``make flow-image``, shows the ten macros, the logic
placed around them and the seeded block of output-stage flops west of the record macros, without
taps and the power grid:

.. image:: flu_placed.png
   :width: 600
