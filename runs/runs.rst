.. ==========================================================================
.. runs.rst : table of the implementation runs
.. ==========================================================================

===============
Run table
===============

Each run below was made with the make target named in its record, at the
commit that added the record. WNS and TNS are setup figures at SS in
``func``, and hold is the worst hold slack, with ideal clocks at placement
and with the built tree and extracted parasitics after routing (hold at
FF). Area is the standard-cell area. Overflow and DRC are empty until
a run reaches global routing and detailed routing.

========================= =============== ======== ======== ========= ======== ===== ===========
Run                       Stage reached   WNS (ps) TNS (ps) Hold (ps) Overflow DRC   Area (um2)
========================= =============== ======== ======== ========= ======== ===== ===========
``fm_slice_place``        Placement       0        0        +12.1     -        -     4,380
``flamenco_fm_place``     Placement       0        0        +12.5     -        -     7,688
``fm_slice_route``        GDS, sign-off   -71.3    -931.8   -59.8     0        0     4,775
``flamenco_fm_route``     Global route    +6.6     0        +10.2     0        -     -
``fm_slice_route2``       GDS, sign-off   -36.0    -56.5    -12.3     0        0     4,816
``flamenco_fm_route2``    GDS, sign-off   +29.8    0        -8.0      0        1     8,587
``fm_slice_route3``       GDS, sign-off   -42.1    -158.6   +5.9      0        0     4,859
``flamenco_fm_route3``    GDS, sign-off   +7.6     0        +3.3      0        0     8,736
``fm_slice_route4``       GDS, sign-off   -41.1    -77.0    +7.0      0        0     4,883
``flamenco_fm_route4``    GDS, sign-off   +28.2    0        +5.0      0        0     8,800
``fm_slice_route5``       GDS, sign-off   +9.5     0        +14.0     0        0     4,885
``flamenco_fm_route5``    GDS, sign-off   +25.0    0        -1.3      0        0     8,745
``fm_slice_release``      GDS, sign-off   +9.5     0        +14.0     0        0     4,885
``flamenco_fm_release``   GDS, sign-off   +41.9    0        +3.0      0        0     8,756
``flamenco_fm_eco_route`` GDS, sign-off   +44.8    0        +3.1      0        0     8,761
``fm_slice_release11``    GDS, sign-off   +9.5     0        +14.0     0        0     4,885
``flamenco_fm_release11`` GDS, sign-off   +44.8    0        +3.1      0        0     8,761
``flamenco_fm_model_grt`` Global route    +9.0     0        +10.2     0        -     -
``fm_slice_budget_grt``   Global route    -3.1     -3.1     +14.5     0        -     -
``flamenco_fm_empty_grt`` Global route    +12.1    0        +10.3     0        -     -
``fm_slice_release12``    GDS, sign-off   +7.9     0        +9.1      0        0     4,869
``flamenco_fm_release12`` GDS, sign-off   +25.4    0        +8.7      0        0     8,781
``flamenco_fm_tie_grt``   Global route    +12.1    0        +10.3     0        -     -
``fm_slice_exact``        GDS, sign-off   +4.0     0        -0.1      0        0     8,735
``flamenco_fm_exact``     GDS, sign-off   -34.9    -1,228   +5.2      0        0     8,837
``flamenco_fm_gr_crash``  Global route    -        -        -         -        -     -
``fm_slice_swept``        GDS, sign-off   +10.1    0        +10.1     0        0     8,549
``flamenco_fm_swept``     GDS, sign-off   +48.0    0        +4.7      0        9     8,766
========================= =============== ======== ======== ========= ======== ===== ===========

The records are ``fm_slice_place.rst``, ``flamenco_fm_place.rst``,
``bench.rst``, ``fm_slice_route.rst``, ``flamenco_fm_route.rst``,
``fm_slice_route2.rst``, ``flamenco_fm_route2.rst``,
``fm_slice_route3.rst``, ``flamenco_fm_route3.rst``,
``fm_slice_route4.rst``, ``flamenco_fm_route4.rst``,
``fm_slice_route5.rst``, ``flamenco_fm_route5.rst`` and, for the two
release rows, ``release.rst``, whose slack figures are sign-off's, as are
those of the ``flamenco_fm_eco_route`` row (run E of
``flamenco_fm_eco_route.rst``, the release top after the boundary repair
stage and a second swap pass), and of the two rows of release 1.1,
``release_1_1.rst`` (the slice of 1.0, the top of run E with the faster
drivers of the slice inputs, ``flamenco_fm_eco_drive.rst``). Records of
single classes of work are ``flamenco_fm_ir.rst`` (top IR drop, a probe
on the third layout), ``size.rst``, ``mutants.rst``, ``workload.rst``,
``clock_skew.rst``, ``handoff.rst``, ``clean_run.rst`` (the build from
an empty folder), ``flamenco_fm_eco.rst`` (the top's threshold swaps) and
``flamenco_fm_eco_route.rst`` (the cause of the flat timing misses of 1.0
and the top's boundary repair stage, whose run E routed to the end and
passed sign-off and flat timing) and ``slice_model.rst`` (the slice
models true at the boundary, and the top built with them to global
route, ``flamenco_fm_model_grt``, and both levels to global route from
an empty folder, ``fm_slice_budget_grt`` and ``flamenco_fm_empty_grt``),
and ``release_1_2.rst`` (both levels built by one ``make -k -j2
signoff`` from an empty folder, sign-off's figures, and the tie-cell
change after it to global route, ``flamenco_fm_tie_grt``), and
``exact_lanes.rst`` (both levels built again with the exact lanes,
sign-off's figures), and ``dead_cells.rst`` (both levels built without
cells that drive nothing, sign-off's figures; the top's first global
route, ``flamenco_fm_gr_crash``, stopped in its repair with GRT-0228, and
the top's DRC count is the detailed router's 9 violations, while DRC of
the merged GDS passes). The
top's global-route figures are the flow's estimates at SS and FF. The worst setup slack was +22.5 ps in the slice and +3.9 ps
at the top.
