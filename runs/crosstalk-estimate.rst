Crosstalk estimate for the speed grade
======================================

Review item G1 asks, before detailed routing, for each net that lost most to
switching neighbours in release 2.0 and what Metal4/Metal5 layer assignment,
double spacing and shorter wires would recover at 7.636 ns. The estimate reads
the stages files of run crosstalk-compact-2 (func and capture, slow corner),
the sign-off's slow-corner extraction and the routed DEF of release 2.0. Those
three were rebuilt for it in run rel20-rebuild: ``make compact-synth compact``
from a clean clone of commit fe9225b gave the DEF of release 2.0 byte for byte
(md5 e23a7f87), ``signoff run signoff/cubeb_trk_compact.toml --only
parasitics`` extracted it, and ``make compact-crosstalk`` gave the figures of
crosstalk-compact-2 again (+0.2741 ns func, +0.1922 ns capture, +0.0742 ns
hold). The estimate is run by::

  python3 scripts/crosstalk_estimate.py func_slow.stages capture_slow.stages \
    --spef slow_1p08V_125C.spef --def 6_final.def \
    --period-change 0.510 --uncertainty-change 0.015 \
    --use Metal1=19.0 --use Metal2=39.7 --use Metal3=40.2 --use Metal4=14.5 --use Metal5=12.4

with each layer's use from release 2.0's global route. The model is
first-order: a net's loss scales with its coupling capacitance; promotion
scales the coupling of the length that leaves Metal1 to Metal3 by the ratio of
the layers' use (the chance that a neighbouring track is taken), and double
spacing is taken to leave 0.40 of the same-layer coupling, an assumed factor
that no extraction here measured. Loss on nets that the stages
files do not name (those past the five largest of a path) is carried over
unchanged. The script refuses stages that come from another layout, since
synthesis names nets anew: given fast-1's stages with release 2.0's DEF it
stopped with ``_26571_/Y is not on net _03080_ ... the stages come from another
layout`` (exit 1).

The script's output follows, as it printed it. Loss is the crosstalk delay that
the stage lost in release 2.0, and the last three columns of the nets are what
the model leaves of it with promotion, with double spacing and with both.
``new_period`` is each endpoint's slack with crosstalk at 7.636 ns with no
change, and the last three columns of the endpoints are that slack with the
recovered loss added back::

  model: promotion to Metal4, Metal5 (use 13.5%) scales the coupling of the
  length on Metal1 to Metal3 by use ratio; double spacing leaves 0.40 of it;
  the period loses 0.510 ns and the uncertainty gives back 0.015 ns

  net                       length_um  lower_share  coupling_share  loss_ns  promoted_ns  spaced_ns  both_ns
  u_surface_ram0.rdata[14]  801        0.68         0.62            1.138    0.635        0.455      0.254
  _05611_                   133        0.88         0.33            0.136    0.057        0.054      0.023
  _02554_                   10         1.00         0.23            0.072    0.024        0.029      0.010
  _05612_                   66         1.00         0.37            0.068    0.023        0.027      0.009
  _02555_                   95         0.79         0.32            0.068    0.032        0.027      0.013
  _02664_                   296        0.59         0.36            0.286    0.173        0.114      0.069
  u_regport.creq_addr[10]   208        0.69         0.42            0.209    0.114        0.084      0.046
  _02656_                   121        1.00         0.42            0.146    0.049        0.058      0.020
  _02592_                   170        0.73         0.35            0.114    0.060        0.046      0.024
  _01042_                   65         1.00         0.46            0.107    0.036        0.043      0.014
  u_regport.creq_addr[0]    196        1.00         0.39            0.197    0.067        0.079      0.027
  _02677_                   206        0.23         0.15            0.164    0.139        0.065      0.055
  _02680_                   151        0.97         0.50            0.160    0.057        0.064      0.023
  _02674_                   333        0.67         0.12            0.153    0.084        0.061      0.034
  _01029_                   130        0.93         0.46            0.106    0.041        0.042      0.016
  _02376_                   541        0.67         0.31            0.670    0.370        0.268      0.148
  _02384_                   167        1.00         0.56            0.252    0.084        0.101      0.034
  _02180_                   295        0.20         0.08            0.221    0.192        0.088      0.077
  _02378_                   84         0.07         0.50            0.149    0.142        0.059      0.057
  u_surface.host_surf_ack   294        0.64         0.30            0.133    0.076        0.053      0.031

  endpoint                                mode     slack_with  named_loss  new_period  promoted  spaced  both
  u_peak.square_re[20]$_DFF_P_/D          func     0.274       1.482       -0.221      0.489     0.668   0.952
  u_peak.square_re[19]$_DFF_P_/D          func     0.278       1.482       -0.217      0.493     0.672   0.956
  u_registers.cack_rdata[22]$_DFF_PP0_/D  func     0.284       0.862       -0.211      0.220     0.307   0.479
  u_registers.cack_rdata[24]$_DFF_PP0_/D  capture  0.192       0.779       -0.303      0.089     0.165   0.322
  u_registers.cack_rdata[22]$_DFF_PP0_/D  capture  0.195       0.937       -0.300      0.168     0.262   0.449
  u_registers.cack_rdata[4]$_DFF_PP0_/D   capture  0.215       1.425       -0.280      0.281     0.575   0.799

  ESTIMATE worst slack with crosstalk at the new period, both rules: 0.322 ns

Reading
-------

* Without a change, the estimate reproduces the review's figures: the
  squarers at -0.221 ns (func) and ``u_registers.cack_rdata[24]`` at -0.303 ns
  (capture).
* Promotion alone leaves ``cack_rdata[24]`` at +0.089 ns, spacing alone at
  +0.165 ns, and both at +0.322 ns, the worst of the six endpoints; the
  squarers' path, whose loss sits mostly on one 801 um read-data net, comes to
  +0.952 ns with both.
* The read multiplexer's nets are many and short: 1,290 nets lie between the
  address registers and ``cack_rdata`` in the fast netlist, 115 of them with
  pins spread over more than 100 um (counted by the net rules on the placed
  design of fast-1).
* Shorter wires were not estimated apart: the placement of 2.0 is kept, and
  the routed repair's buffering of long nets is the remedy that shortens
  them.

The estimate was written after run fast-1 had been routed without any net
rules; the net-rule trials fast-t2a to fast-t2e used it, and the run record of
the speed grade's trials gives what they reached.
