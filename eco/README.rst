Release 1.3 ECO
===============

These files are release 1.3's functional ECO of release 1.2's routed
partition (the reset of every memory wrapper's read and chip enable). The
RTL carries that fix since release 1.4, so no build or CI step of this
commit reads them. They run at commit 86b7baf, where ``make signoff``
builds release 1.2, applies the ECO and signs it off (``runs/eco.rst``).
At that commit they lie in these places:

.. list-table::
   :header-rows: 1

   * - Here
     - At 86b7baf
   * - ``eco/rtl.patch``, ``eco/edit_netlist.py``
     - the same
   * - ``eco/eco.tcl``
     - ``flow/smon_antenna/eco.tcl``
   * - ``eco/eco_design.py``
     - ``scripts/eco_design.py``
   * - ``eco/smon_antenna_eco.toml``, ``eco/chios_smon_eco.toml``
     - ``signoff/``
