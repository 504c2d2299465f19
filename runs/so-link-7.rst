Partition timing with tx_rst from the transmit clock pin
========================================================

Run ``so-link-7`` is the sign-off tool's timing group alone
(``signoff run signoff/pob_link.toml --only timing``) on the partition of
record (``link-f5``, ``build/p8/pob_link``), after commit e9422a2.

Cause
-----

The requirements budget ``tx_rst`` like the lane inputs, 800 ps after the
transmit clock at the pin with 100 ps of hold. The partition's SDC took it
from the mean arrival of the transmit tree, and neither level's sign-off
configuration said how its budget counted, so the tool took the mean
arrival there too. Only the top's SDC timed ``linkN_tx_rst`` from the pin.

Fix
---

The partition's SDC now times ``tx_rst`` from the ``tx_clk`` pin, and both
levels' port entries for it say ``against = "pin"``. ``signoff validate``
accepts both configurations.

Figures
-------

The group passes with 30 of 30 slack items, 28 of 28 SDC items and 19 of 19
constrained items, in 18 minutes. The SDC as the tool read it holds
``set_input_delay 0.8 -clock tx_clk -max`` and ``0.1 -min`` on ``tx_rst``
without the mean-arrival latency. Timed alone from that SDC on the same
layout and extraction (OpenROAD, func mode)::

    SS  Startpoint: tx_rst   Endpoint: u_tx/reset_pin$_DFF_P_   setup  1064.4 slack (MET)
    SS  Startpoint: tx_rst   Endpoint: u_tx/reset_pin$_DFF_P_   hold    113.6 slack (MET)
    FF  Startpoint: tx_rst   Endpoint: u_tx/reset_pin$_DFF_P_   setup  1104.9 slack (MET)
    FF  Startpoint: tx_rst   Endpoint: u_tx/reset_pin$_DFF_P_   hold     94.2 slack (MET)

Before the change the whole run ``so-link-6`` passed with ``tx_rst`` from
the mean arrival; its own slack on that port was not kept.

Not checked
-----------

The other groups of the partition's sign-off were not run again, since
only the SDC and the port entry changed. The top's ``linkN_tx_rst`` entry
is judged in the top's next whole run.

Reverted
--------

The whole run that followed (``so-link-8``, first start) failed its lock
check on the partition's configuration::

    FAIL  lock         2 of 3 items passed, 0 s
            fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/pob_link.toml

Only the locked limits may set how a port budget counts, and they give
``tx_rst`` no entry, so the change was taken back (commit 8d4bc26). The
partition's SDC times ``tx_rst`` from the mean arrival again, and the pin
figures above stand as the project's own check of the requirements' budget
(pending row ``tx_rst_budget``). The top's SDC times ``linkN_tx_rst`` from
the pin, which its sign-off accepted without an entry (``so-top-4``).
