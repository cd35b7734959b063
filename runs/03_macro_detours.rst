Runs 3 and 4: nets that crossed macros
======================================

With the RTL fixes in, placement read +0.29 ns, and global route still -2.74 ns with 3,823 overflowed edges. The worst paths were short in cells but had single gates driving long wires:

::

   _64992_/Y (sg13g2_nand2_1)   cap 0.18 pF  slew 1.14 ns  delay 0.87 ns   at (1716, 869) um
   _64997_/Y (sg13g2_nand3_1)   cap 0.19 pF  slew 2.62 ns  delay 2.57 ns   at (1733, 873) um
   _64998_                                                                 at (1738, 1021) um

The driver stood in the gain channel and its load north of the upper gain macros. The macros block Metal2 to Metal4, so the global router took the net around the macro, while placement's estimate ran it straight across. The placer had split the interpolator because its segment engine, about 7,500 cells, did not fit the 80 um channel. The gain cluster also stood against the east edge, so its channel opened only onto the corridor, and the tightest gcells (202%) lay at that mouth.

Two more families of long paths had the same shape:

- the look-ahead configuration, muxed on the SOF bit of the west input register and fanned out to about 280 bits for every look-ahead unit, 2.0 ns short into the history updater;
- the table read data of all fourteen memories, muxed in one cycle into the bridge's holding register, 2.5 ns short.

Fixes in run 4: the gain channel is 160 um and the cluster is centred in the room east of the corridor; global placement is routability-driven; the look-ahead units take the registered configuration from the cycle after the SOF; the table read word is registered before the bridge.

=========  ===========  =================  ========
run        WNS placed   WNS, TNS routed    overflow
=========  ===========  =================  ========
3          +0.29        -2.74, -88.5       3,823
4          +0.35        -0.09, -0.09       1,238
=========  ===========  =================  ========
