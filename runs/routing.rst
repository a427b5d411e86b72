Global route
============

The global route starts from the repaired clock-tree database, with the router's
capacity reduced by 0.25 on M2 to M7 as at placement. Pin access alone took 9.5 minutes
on 8 threads for the 124,000 cells of ``cts-3``.

``grt-1``, on ``cts-3``, was still over capacity after its first pass and ran its extra
iterations at about one a minute, with no overflow figure printed between them. It was
stopped at iteration 9 of 100 after 11 minutes. The derated resources it reported:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1549599       1113560          28.14%
   M3         Vertical      2123079       1577937          25.68%
   M4         Horizontal    1635191       1219052          25.45%
   M5         Vertical      1757499       1290916          26.55%
   M6         Horizontal    1480556       1002454          32.29%
   M7         Vertical      1319229        897862          31.94%

``grt-2`` ran the same route with three extra iterations, to get its congestion report
quickly. It did not get there: the router kept dropping the clock tree's double-spacing
rule from one net at a time (``GRT-0273 Disabled NDR (to reduce congestion)``, seven
nets in four minutes) and started its extra iterations again after each. The tree had
the rule on the roots of about 200 trees (the six clock ports and the 187 clock gates),
so this would have taken hours. It was stopped, and the trees are now built with no
non-default rule (``-apply_ndr none``).

``grt-3`` ran the stage again on the trees without the rule (``cts-4``, the same balance
and repair figures as ``cts-3``). The router no longer dropped rules, but its extra
iterations still took about a minute each, and it was stopped at iteration 12 of 100
after 13 minutes with no figure between iterations. So the non-default rule was not what
kept ``grt-1`` from converging.

Not judged yet: the overflow itself and where it lies, since none of these runs wrote its
congestion report. The placement's own estimate (``place-n10-2``) had 2.46% of its tiles
over capacity. The 14,142 hold buffers and 2,290 delay buffers of the clock-tree stage add
about 16,400 cells to the 99,900 standard cells that were placed (taps aside), mostly in the
dense bank channels.
