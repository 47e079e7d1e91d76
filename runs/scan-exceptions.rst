Scan swap dropped the crossing constraints
==========================================

The scan hook replaces every flop by its scan twin after the floorplan. The
place-and-route tool can't swap masters with different pins, so the hook
destroys each flop and creates the twin under the same name. The first full-size
floorplan (L = 12, 5,304 flops) then lost the exceptions that named those flops::

  [WARNING STA-3294] set_max_delay -from {instance u_regport.forward_q$_DFFE_PP0P_}
    -to {u_regport.u_req_sync.stage1_q$_DFF_PP0_/D} is dropped: instance
    u_regport.forward_q$_DFFE_PP0P_ is gone, and -from names nothing else.
  [WARNING STA-3471] exceptions do not carry over to the new instance u_regport.answer_rdata[0]$_DFFE_PP_.

Six exceptions on the request, acknowledge and ready synchronisers were dropped,
and twenty answer and held registers lost theirs. The constraints that the flow
writes after the floorplan, and which placement and repair read, would have
timed those crossings as synchronous paths between 8.146 and 20 ns clocks.

Fix
---

The hook reads the flow's constraints again once every flop is swapped. The
warnings are still printed while the old flops are destroyed, but the written
constraints hold every crossing, and the early sign-off run on the placed design
found all of them.

============================ ============= ==========
after the floorplan          before        after
============================ ============= ==========
crossing exceptions dropped  6 (+20 cells) 0
early ``constrained`` items  not run       26 passed
============================ ============= ==========
