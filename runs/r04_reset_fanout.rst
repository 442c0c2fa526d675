r04 and r05: the core reset net
===============================

A placement run missed setup by 0.594 ns on a recovery path from the third
flop of the core reset synchronizer to lane flops. The reset net reached
about 10,000 flops through a chain of 33 buffers, 10.1 ns long, because the
repair step had buffered it as one long net.

We set a fanout limit of 16 in the repair step, so that the net is built as
a tree. The same path then had +1.12 ns, and the run closed at +0.377 ns with
no negative endpoint. The worst path became a MAC partial product in the
output filter (``u_outfilt.wgt_din0[156]`` to a partial-sum register),
about 3.0 ns of decode and fanout, 2.9 ns of full adders and 1.7 ns of carry.

A trial global route of this placement left 526 edges short of tracks (431
on met2, 93 on met4), again at the west short edges of the SRAMs. That is
the next item for the routing stage.

About 10,500 of the 12,053 flops have an asynchronous reset. Datapath
registers that need none would shrink the reset tree; that change is open.
