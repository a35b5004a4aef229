082: sign-off's port skew tried again on sign-off 1.6d
=====================================================

Sign-off was updated to version 1.6d, and its notes ask that every row of
the pending list that blames sign-off be tried again. The only such row is
the top's port skew. We ran ``signoff run signoff/tropicbird_idx.toml --only
clocks -j 8`` on run 080's routed top (the clean checkout of commit cbfaa60,
moved to 72fa076, whose build is unchanged), with its own output folder. It
took 822 s.

.. code-block:: text

   OPEN  clocks       14 of 16 items passed, 822 s
         fail port_skew/func/SS/clk: 0.082702 ns (at most 0.0588), u_key_stream.beat_data_q[890]$_DFF_P_/CLK at 0.6839, mean 0.6012; 826 of 1185 port registers over
         fail port_skew/func/TT/clk: 0.065226 ns (at most 0.0588), u_key_stream.beat_data_q[890]$_DFF_P_/CLK at 0.515, mean 0.4498; 205 of 1185 port registers over
         pass port_skew/func/FF/clk: 0.055029 ns (at most 0.0588), u_key_stream.beat_data_q[890]$_DFF_P_/CLK at 0.4183, mean 0.3632; 0 of 1185 port registers over
         note: 637 listed registers are not held to the mean arrival

The figures equal run 080's. The window is still taken about a mean of
601.2 ps at SS, while 826 of the 1,185 registers that it judges lie more than
58.8 ps above it. A mean over those 1,185 registers alone lies well above
601.2 ps, so the mean still counts the 637 listed offset registers of the
projection intake, which hang on the early branch of the tree. The
project's own check, which takes the mean without them, gives a worst of
21.5 ps at SS in run 080.

The row stays in the pending list as a fault of sign-off, with these
figures. The drop's top carries the same early branch and gets a row of its
own once its run shows the same item.
