r14: the builder's tree at the sign-off edge
============================================

The builder of release 1.0 aims its leaves at 163 ps at ss, the libraries'
pace (LPN-0154), and so drives 9.3 registers a leaf with 1,405 buffers.
Sign-off allows 150 ps at the register clock pins at tt, which is about 240
ps at ss. We let the builder aim at 220 ps (``-max_slew 0.22``) with leaves of
up to 24 registers (``CLOCK_TREE = relaxed``, commit 64fa69a, where this was
briefly the default). On the placed database of release 1.0 a first try at
200 ps and 16 registers gave 1,253 buffers and 3.52 ns; 220 ps and 24
registers gave 973 buffers and 3.28 ns, with 10.5 mW of clock power on
default activities at ss against 13.2 mW.

Routed in a clone, first at commit 0692da6 with the options on make's
command line and again at 64fa69a with the same clock report (E), then with
the chains ordered by leaf (F), and with a delay buffer beside each SRAM
clock pin that the placement estimate showed early (G):

=========================================== ========= ========= ========= =========
Figure                                      1.0 (r11) E         F         G
=========================================== ========= ========= ========= =========
core clock buffers (at most 700)            1,405     973       \-        \-
levels, pin to register (at most 9)         12-16     9-12      \-        \-
mean insertion at ss, ns (at most 2.5)      3.916     3.290     \-        \-
registers at ss, ns                         3.67-4.02 3.01-3.39 \-        \-
SRAM pins from the mean at ss, ns           -0.24     -0.35     \-        \-
hold buffers (at most 1,500)                2,965     2,444     \-        \-
setup at ss (views), ns                     +0.309    +0.323    +0.787    +0.119
hold at ff (views), ns                      +0.124    +0.118    +0.114    +0.124
clock_power_mw (at most 6.5)                9.28      7.30      \-        \-
power_mw (at most 82.5)                     85.03     83.15     \-        \-
clock_slew_ps at tt (at most 150)           103       137       \-        \-
respin setup at ss (views), ns              +0.044    +0.252    -0.244    -0.086
=========================================== ========= ========= ========= =========

On E, ``signoff run --only power,clocks,electrical,slack`` passed all four
checks: setup +0.447 ns and hold +0.124 ns, port register skew 0.172 ns,
every slew and clock edge within its limit. A dash marks a figure that was
not taken.

- E cuts the clock power by a fifth and the insertion by 0.6 ns, but the
  SRAM clock pins end 0.14 to 0.35 ns before the registers once extracted,
  past the specification's 0.25 ns; the flow's check on the placement
  estimate saw them within 0.11 ns.
- F removes most scan data hold buffers but gives the respin's station
  disable flop a scan hop that its Q cannot drive (0.61 ns against 0.5 ns)
  and -0.244 ns of setup into ``read_data[3]``.
- G moves the early SRAM pins 0.27 ns later, and the respin's read-back path
  from T24 into ``read_data[0]`` then misses setup by 0.086 ns. On G the
  respin's ECO first stopped, because read data bit 2's hold mux now read the
  flop's state through a buffer; ``flow/eco.tcl`` now traces such copies back
  through buffers before it matches the mux.

- H put a ``clkbuf_16`` (about 0.2 ns) beside each SRAM clock pin that the
  estimate showed less than 0.05 ns after the registers, to keep the delay
  short for the respin. The estimate then put T23's ``clk0`` 0.288 ns after
  the registers, and the flow's check stopped the run after the tree. Pins
  that the estimate shows on time still end 0.15 ns early once extracted,
  and the shift differs from pin to pin (0.05 to 0.25 ns), so no threshold on
  the estimate picks the pins that need the delay.

So the SRAM offsets and the respin's read-back margin pull the SRAM clocks in
opposite directions on this tree, and no candidate kept both. The default
stays the tree of release 1.0, and E remains ``CLOCK_TREE = relaxed``. The
delay buffers of G and H are not in the flow.

Not checked
-----------

DRC, LVS, antennas, IR drop and the function checks were not run on E, F,
G or H, and no respin of them was signed off. The sign-off figures of E come
from its first build. The final layout of the default flow is still release
1.0's.
