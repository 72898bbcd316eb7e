Partition routed ECO and sign-off pass
======================================

Run P10 was open on one port slew: ``output292/A`` had 322.2 ps at SS against
320 ps, and the SLVT swap of the final stage could not help because the long
net, not its INVx1 driver, set the edge. Its setup margin was also thin
(+1.2 ps). Run P11 (commit a30cc2c, 8 threads, ``make abstract
LEVEL=tsn_port`` from the routed P10 database) adds a routed ECO stage
between routing and fill.

The ECO stage
-------------

``flow/route_eco.tcl`` runs one pass a corner, each in a session of its own.
The setup pass extracts the routed block at SS, repairs slew (30 ps to spare),
setup (15 ps) and hold (10 ps) on the extracted wires, legalizes only the new
and resized cells, and routes the block again. The hold pass does the same
at FF for hold alone.

A detailed route on a database that keeps its wires routed every net again
over its old wires (1.26 million violations in the first iteration on the
top), so each pass takes the signal wires out and routes from a new global
route. That moves every net a little, and a first P11 attempt with 15 ps of
slew margin ended with another port input, ``output325/A``, 3.4 ps over the
limit. With 30 ps the final layout has no slew violation.

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - routed (P10)
     - +1.2
     - +15.9
     - +7.6
   * - after the setup pass, routed and extracted
     - +20.2
     - +13.5
     - +1.9
   * - after the hold pass, routed and extracted
     - 
     - 
     - +6.2
   * - sign-off, final layout
     - +18.7
     - +8.4
     - +8.5

The hold pass left 6.2 ps at FF against its 10 ps margin, because the second
route moved the repaired paths too.

Clock insertion for the top
---------------------------

The top balances its partition feed against the partition's mean insertion
from its clock pin. That figure was measured behind the SDC's BUFx4 port
driver, 256.5 ps at SS, while the top drives the pin from a BUFx12f beside
it. ``flow/final.tcl`` now measures it behind that buffer
(``PARTITION_CLOCK_DRIVER``): 227.1 ps at SS and 142.1 ps at FF.

Sign-off
--------

``signoff run signoff/tsn_port.toml --record`` on P11:

::

    SIGNOFF PASS tsn_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... cell_area_um2=5464.8 ... power_mw=6.7044 period_ns=0.889 setup_slack_ns=0.01871 hold_slack_ns=0.008396

Placed cells 35,062, utilization 56.3%, IR drop 0.32% (2.26 mV), worst
register clock-pin slew 52.1 ps, coverage 99.1% of lines and 98.2% of
branches, mutants 26 of 30 and 18 of 20. The pending row of the partition was
removed.
