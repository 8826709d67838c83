Runs
====

Each row is one run that decided something. Timing is setup at the slow
corner in ``func`` (5% derates, 0.2 ns uncertainty), with ideal clocks before
the clock tree. Records of the runs are in the files named in the last column.

========  =========  ===============  ========  ==========  ==========  ========  =====  =================  =============================
Level     Commit     Stage reached    WNS (ns)  TNS (ns)    Hold (ns)   Overflow  DRC    Cell area (um2)    Record
========  =========  ===============  ========  ==========  ==========  ========  =====  =================  =============================
region    5363da4    synthesis        +0.03     0           not run     n/a       n/a    136,763            001-window-depth.rst
hcl_part  5363da4    placement        -0.675    -33.3       not run     not run   n/a    694,462            002-first-placement.rst
hcl_part  a1e12b2    placement        +0.531    0           not run     not run   n/a    694,462            002-first-placement.rst
hcl_top   a1e12b2    placement        +0.180    0           not run     not run   n/a    413,514            002-first-placement.rst
========  =========  ===============  ========  ==========  ==========  ========  =====  =================  =============================
