Flow check on a bad constraint
==============================

``make ci-checks`` reads the floorplan with each constraint file
(``flow.sdc`` and the three modes) in ``scripts/flow_check.tcl`` and fails on a
constraint that names nothing, an unconstrained endpoint, a macro that is not
fixed inside the core in orientation R0 or MX or that overlaps another, and a
supply pin or grid that is not connected. On the floorplan of run place-2 every
file passed.

To see it fail, a copy of ``func.sdc`` got one more line, a hold waiver from a
register that does not exist::

  [WARNING STA-0349] instance 'u_regport.no_such_q*' not found.
  [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
  FAIL  constraints name existing objects (3 warnings)
  flow check: 1 failed

================================ ======== ========
constraints                      failed   exit
================================ ======== ========
``func.sdc``                     0        0
``func.sdc`` with the bad line   1        1
================================ ======== ========

Whether each exception matches a timing path is left to the early sign-off run
(``make early``), which judges it in every mode.
