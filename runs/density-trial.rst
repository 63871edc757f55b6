Metal fill trial for density
============================

The routed database of release 1.0 (commit c33fc97) filled again with other
fill rules, and the kit's density deck run on the GDS (``run_drc.py
--density_only``, 25 minutes on 12 threads). The flow is not changed by this
run, and its GDS is not the released one.

Cause
-----

The kit's density deck fails on the released GDS (design review, case F2):
Metal2 under 25% in every 800 um window, and Metal1 to Metal4 and Activ under
their global 35%. The flow's fill rules place one shape size a layer, 5 x 2 um,
with 1.2 um between fill shapes and 1.0 um to other metal, and few such shapes
find room between the routes.

Trial
-----

Metal1 to Metal5 took shapes of 5 x 5, 5 x 2, 3 x 1, 2 x 1 and 1 x 1 um, the
larger first, with 0.6 um to other fill and to other metal. The kit's own limits
are 1 um of width and 0.42 um of space (MFil.a1, MFil.c). TopMetal1 kept the
kit's rules, and TopMetal2 stayed empty.

=========  ============  ==========  =========
Layer      Release 1.0   Trial       Global
=========  ============  ==========  =========
Activ      32.84%        32.84%      35 to 55%
GatPoly    --            19.12%      at least 15%
Metal1     29.33%        43.08%      35 to 60%
Metal2     25.50%        36.49%      35 to 60%
Metal3     28.79%        38.68%      35 to 60%
Metal4     30.96%        43.33%      35 to 60%
Metal5     --            51.99%      35 to 60%
TopMetal1  --            40.49%      25 to 70%
=========  ============  ==========  =========

The release figures come from a run of the same deck on the released GDS in the
floorplan review.
In the trial every metal rule passes, the windows of M2Fil.h and M3Fil.h
included. Two rules still fail::

    Violated rules are : {'TM2.c', 'AFil.g'}

TM2.c is TopMetal2's global density, which belongs to the chip. AFil.g needs
Activ fill, which the flow does not place.

What was not run
----------------

The trial's GDS was not run through sign-off, so its fill was not checked
against the other DRC rules, LVS or timing with the fill's coupling. Activ and
GatPoly fill were not tried. The fill is to join the flow, with Activ fill and
sign-off's density rules on, in the next release.
