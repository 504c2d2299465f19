First make signoff from a clean checkout
========================================

``make signoff`` was started from a fresh clone of commit 8abfc4f, with the
build folder empty, at 03:04. It stopped in the partition's build after
3,041 s, and the run was ended there, since every later step needs the
partition's views::

    signoff: started at 03:04:12 on commit 8abfc4f
    signoff build-link         FAIL   3041 s

The partition's routed repair stopped in its setup repair::

    routed, extracted: setup WNS -98.0 ps, TNS -657.1 ps, worst hold -29.5 ps
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tx/tx_data\[1\]$_DFFE_PP_/QN' and net 'u_tx/_00095_' at grid (32205, 6555): found route to 1 pins, expected 3
    Error: route_hold.tcl, 86 RSZ-0074

The partition of record, ``link-f5``, was built on an earlier flow, before
the changes to the partition's constraints and scripts that came with the
top's closure (the core clock defined on the partition's ``scan_clk`` pin,
the ``tx_rst`` reference, the SLVT libraries and the routed driver sizing
among them). Its netlist is the same as the rebuild's, apart from source
path attributes, but the rebuild's timing differs from the first stage on:

====================================  ==============  ==================
flow timing (setup WNS at SS)         ``link-f5``     rebuild, 8abfc4f
====================================  ==============  ==================
global placement                      +48.4 ps        -123.7 ps
placement, after repair               +46.5 ps        -82.9 ps
global route, after repair            +23.4 ps        +10.1 ps
routed, extracted                     +15.7 ps        -98.0 ps
====================================  ==============  ==================

Stage times of the rebuild at eight threads: global placement 208 s,
placement 195 s, clock tree 284 s, shift hold 58 s, global route 135 s,
detailed route 1,854 s, and 134 s of the routed repair before it stopped.

The committed flow therefore does not rebuild the partition that was signed
off, and no ``make signoff`` has yet run to its end. The top's sign-off in
this round (``so-top-7``, runs/top-r13.rst) is on ``link-f5``'s views.
