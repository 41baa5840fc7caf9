Release 1.4.1 ECO
=================

These files made release 1.4.1, the history invalid bit added to release 1.4's
layout in the metal and via layers only (runs/eco.rst). Release 1.5 carries the
same change in the RTL, so the build and CI no longer use them. They are kept
as they were at commit 77b5a76, which has the make targets that run them:

=================================  ===============================================
file                               use
=================================  ===============================================
``eco/rtl.patch``                  the RTL change, applied to a copy of ``rtl/``
``eco/bench.patch``                the bench change, applied to a copy of ``tb/``
``eco/design.json``                the design description of the patched copy
``eco/history_invalid.tcl``        the change's gates on named spare cells
``flow/metal_eco.tcl``             connects the gates on release 1.4's database
``flow/metal_eco_route.tcl``       routes the touched nets alone
``flow/metal_eco_finish.tcl``      the flow's finishing steps on the spliced DEF
``scripts/def_splice.py``          puts the touched nets' wiring into the base DEF
``scripts/net_function.py``        finds the base nets that the change taps
``signoff/tru_eco.toml``           the ECO's sign-off configuration
``signoff/base.sha256``            the hash of release 1.4's final DEF
``tests/faults/eco/``              the four planted faults of the ECO level
=================================  ===============================================

To run them, check out commit 77b5a76 and use its README.
