.. ----------------------------------------------------------------------------
.. whole_route_trial.rst
.. Incremental against whole global route after the GRT repair
.. ----------------------------------------------------------------------------

==================================================
Whole global route after the GRT repair
==================================================

The release pass at commit 6ebaf2c (Clean-checkout pass after the RTL
change) repaired setup on global-route parasitics to +12.1 ps, then
legalized and routed the moved and new nets incrementally, and read
-48.3 ps (TNS -10,448 ps) afterwards. The pin density trial read -3.1 ps
from a whole new route of the same database, but it had also legalized the
cells again with padding, so the two causes were not separated. This trial
separates them.

1  Run
=====

The flow's global-route stage as of commit 6ebaf2c (``flow/grt.tcl``, no
padding) was run on the release pass's repaired database
(``5_2_grt_repair.odb``, after its incremental route), with 3 threads at
nice 5 beside another run. No cell moved: only the routes are new.

2  Results
==========

Slack in ps, on global-route parasitics at SS (setup) and FF (hold).

========================================  ==============  ==============
Item                                      Incremental     Whole route
========================================  ==============  ==============
Setup WNS                                 -48.3           +2.2
Setup TNS                                 -10,448         0.0
Hold WNS                                  -1.4            -10.0
Hold TNS                                  -3.4            -10.0
Overflow                                  0               0
Wire length                               not printed     1,213.5 mm
Route time                                in the stage    1,236 s
========================================  ==============  ==============

The whole route needed 12 of its 15 congestion iterations to reach no
overflow (``5_1_grt.log``: ``Start extra iteration 12/15``), against
1,200.9 mm and no overflow for the stage's first route before repair.

3  Reading
==========

The same cells in the same places read 50 ps better once every net is
routed together, so the loss after the repair lies in the incremental
route, not in the legalization. One hold endpoint moved from -1.4 to
-10.0 ps, on a route that no repair had seen. Which nets the incremental
route placed on which layers was not compared.

4  Change
=========

The GRT repair stage routes every net again after legalization (commit
ec0190e), with the same call as the global-route stage, at the price of
one more whole route (about 16 to 21 minutes at these sizes). The hold
endpoint that a new route can move stays for the ECO round on extracted
parasitics.
