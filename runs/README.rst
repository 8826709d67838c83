Runs
====

Each row is one run that decided something. Timing is setup at the slow
corner in ``func`` (5% derates, 0.2 ns uncertainty), with ideal clocks before
the clock tree, and hold at the fast corner. The DRC column counts the
router's markers at route and the kit's deck at sign-off. Run 008's rows
are sign-off's timing group alone. Records of the runs are in the files
named in the last column.

========  =======  =============  ========  ========  =========  ========  =======  ===============  =======================
Level     Commit   Stage reached  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Cell area (um2)  Record
========  =======  =============  ========  ========  =========  ========  =======  ===============  =======================
region    5363da4  synthesis      +0.03     0         not run    n/a       n/a      136,763          001-window-depth.rst
hcl_part  5363da4  placement      -0.675    -33.3     not run    not run   n/a      694,462          002-first-placement.rst
hcl_part  a1e12b2  placement      +0.531    0         not run    not run   n/a      694,462          002-first-placement.rst
hcl_top   a1e12b2  placement      +0.180    0         not run    not run   n/a      413,514          002-first-placement.rst
hcl_part  86c1217  route          +0.299    0         +0.062     0         0        805,938          003-first-route.rst
hcl_top   86c1217  route          +0.115    0         +0.062     0         0        522,268          003-first-route.rst
hcl_part  86c1217  sign-off       +0.330    0         +0.079     0         542,792  805,938          004-first-signoff.rst
hcl_top   86c1217  sign-off       -0.188    -0.203    +0.106     0         5,421    522,268          004-first-signoff.rst
hcl_top   233349f  global route   -0.208    -1.27     +0.078     205       n/a      not read         006-top-floorplan.rst
hcl_part  2f48a26  sign-off       +0.264    0         +0.078     0         0        817,670          007-closure.rst
hcl_top   bb9ee27  route          +0.019    0         +0.101     0         0        535,578          007-closure.rst
hcl_top   bb9ee27  sign-off       +0.124    0         +0.117     0         0        535,578          007-closure.rst
hcl_top   d6a4b7b  sign-off       +0.192    0         +0.118     0         0        533,804          007-closure.rst
hcl_part  b8291ea  sign-off       +0.327    0         +0.070     0         not run  812,349          008-levels-timing.rst
hcl_top   b8291ea  sign-off       +0.071    0         +0.139     0         not run  566,398          008-levels-timing.rst
hcl_part  b8291ea  release        +0.327    0         +0.070     0         0        812,349          009-release.rst
hcl_top   b8291ea  release        +0.071    0         +0.139     0         0        566,398          009-release.rst
hcl_top   5dd8cf0  global route   -0.072    -0.072    +0.085     1,919     n/a      not read         006-top-floorplan.rst
hcl_part  807352e  sign-off       +0.327    0         +0.070     0         0        812,349          010-kit-liberty.rst
hcl_top   807352e  sign-off       +0.193    0         +0.086     0         0        563,683          010-kit-liberty.rst
hcl_part  857df69  bench          n/a       n/a       n/a        n/a       n/a      n/a              011-partition-mutants.rst
hcl_top   6baa445  global route   not read  not read  not read   failed    n/a      not read         012-top-area.rst
hcl_top   28ef72a  global route   -0.584    -2.955    +0.083     2         n/a      not read         012-top-area.rst
hcl_top   28ef72a  final          not read  not read  not read   0         43       not read         012-top-area.rst
hcl_top   e1e2937  final          +0.223    0         +0.120     0         0        582,355          012-top-area.rst
hcl_part  4cde3dc  sign-off       +0.327    0         +0.070     0         0        812,349          012-top-area.rst
hcl_top   60d2282  sign-off       +0.154    0         +0.126     0         0        582,355          012-top-area.rst
hcl_top   9856cf4  bench          n/a       n/a       n/a        n/a       n/a      n/a              013-bist-start-bench.rst
hcl_top   edfb442  final (t5)     +0.208    0         +0.091     0         0        583,079          014-kit-liberty-hold-padding.rst
hcl_top   33147b4  final (t7)     +0.250    0         +0.091     0         0        583,455          014-kit-liberty-hold-padding.rst
hcl_part  edfb442  sign-off       +0.327    0         +0.070     0         0        812,349          015-clean-rebuild.rst
hcl_top   edfb442  sign-off       +0.154    0         +0.126     0         0        582,355          015-clean-rebuild.rst
hcl_part  edfb442  release        +0.327    0         +0.070     0         0        812,349          015-clean-rebuild.rst
hcl_top   edfb442  release        +0.154    0         +0.126     0         0        582,355          015-clean-rebuild.rst
hcl_part  4199694  sign-off       +0.327    0         +0.070     0         0        812,349          016-release-1.1.rst
hcl_top   4199694  sign-off       +0.198    0         +0.126     0         0        583,455          016-release-1.1.rst
hcl_part  4199694  release        +0.327    0         +0.070     0         0        812,349          016-release-1.1.rst
hcl_top   4199694  release        +0.198    0         +0.126     0         0        583,455          016-release-1.1.rst
hcl_top   2d6e105  final (f1)     +0.422    0         +0.144     0         0        579,978          017-fifo-srams-at-ends.rst
hcl_top   2d6e105  final (f2)     +0.432    0         +0.149     0         0        579,804          017-fifo-srams-at-ends.rst
hcl_top   4ef1b8d  final (f3)     +0.492    0         +0.141     0         0        not read         017-fifo-srams-at-ends.rst
hcl_top   0d7999c  final (f4)     +0.466    0         +0.150     0         0        573,229          017-fifo-srams-at-ends.rst
hcl_part  15a71c0  sign-off       +0.327    0         +0.070     0         0        812,349          018-release-1.1.rst
hcl_top   4409eee  sign-off       +0.409    0         +0.108     0         0        573,229          018-release-1.1.rst
hcl_part  224c467  sign-off       +0.355    0         +0.078     0         0        817,572          018-release-1.1.rst
hcl_top   224c467  sign-off       +0.365    0         +0.098     0         0        565,330          018-release-1.1.rst
hcl_part  224c467  release        +0.355    0         +0.078     0         0        817,572          018-release-1.1.rst
hcl_top   a4bb70f  sign-off       +0.283    0         +0.125     0         0        570,338          018-release-1.1.rst
hcl_top   a4bb70f  release        +0.283    0         +0.125     0         0        570,338          018-release-1.1.rst
hcl_top   aadecb6  route (t1)     not read  not read  not read   14 short  1        not read         019-release-1.1-mends.rst
hcl_top   08c7e02  final (t3)     +0.362    0         +0.146     0         0        632,589          019-release-1.1-mends.rst
hcl_part  7ef104c  sign-off       +0.261    0         +0.040     0         0        809,839          019-release-1.1-mends.rst
hcl_top   7ef104c  sign-off       +0.389    0         +0.113     0         3        632,756          019-release-1.1-mends.rst
hcl_top   2576ac1  final          +0.326    0         +0.146     0         0        not read         019-release-1.1-mends.rst
hcl_top   c372ec9  final          +0.365    0         +0.146     0         0        not read         019-release-1.1-mends.rst
hcl_part  6d0a57b  final          -0.319    -0.319    +0.079     0         0        806,777          020-grant-by-next-word.rst
hcl_part  64613a2  final          +0.239    0         +0.033     0         0        808,315          020-grant-by-next-word.rst
hcl_top   64613a2  final          +0.344    0         +0.141     0         0        624,908          020-grant-by-next-word.rst
hcl_top   7bfa4ed  final          +0.375    0         +0.134     0         0        623,967          020-grant-by-next-word.rst
hcl_part  9fea017  sign-off       +0.190    0         +0.041     0         0        808,315          020-grant-by-next-word.rst
hcl_top   9fea017  sign-off       +0.315    0         +0.118     0         0        623,967          020-grant-by-next-word.rst
hcl_top   da6a7dc  release        +0.315    0         +0.118     0         0        623,967          020-grant-by-next-word.rst
========  =======  =============  ========  ========  =========  ========  =======  ===============  =======================
