Release 3.1: the hand-off of release 3.0's layouts
==================================================

Release 3.1 is commit 435800f. It changes no RTL, constraint, flow setting or limit. It moves the make includes into ``mk/``, adds ``make report-port-paths`` to ``make signoff`` for the tuple ports of the three shipped layouts, shortens the README to a first page, and gives each release's description, settings, worst paths and commands in the release notes. Every final DEF must come out byte for byte as in release 3.0.

The release run
---------------

``make signoff`` ran on a clean checkout of commit 435800f with an empty build folder from 13:29 to 15:31 (121.7 minutes, exit status 0), with nothing else on the machine but a memory log every 30 seconds. It found 106 GB free before it started, the build folder held 12 GB at its end, the largest process took 9.4 GB, and free memory fell to 6.6 GB at 13:44. Every verdict, record, own check, view read-back, abstract comparison, router's check and DEF sum below came out as in the first run, and sign-off's timing reports of the three shipped layouts are byte for byte those of the first run. CI (``bash .ci/run`` with an empty HOME, on a clean clone of 435800f) passed in 21.2 minutes (``ci: every step ran and passed``) beside the ``--release`` run of the derivative below, before the release run started. CI passed again alone in 15.0 minutes on commit 3944ace, which adds this record. ``signoff run signoff/hj_slice_compact.toml --release`` gave SIGNOFF PASS (30 checks, record 21 of 21) on the build of the first run, whose final DEFs equal this run's.

The first run
-------------

``make signoff`` first ran on a clean checkout of commit 28e8a35 (the make includes in ``mk/`` and the port path report, before the documents of 435800f) with an empty build folder, from 11:18 to 13:07 (108.6 minutes, exit status 0). Nothing else heavy ran on the machine: beside it there were only edits of documents and reads of an earlier build's reports. It found 107 GB free before it started, the build folder held 12 GB at its end, and the largest process took 9.4 GB. The five final DEFs have the sums of release 3.0:

=========================== ========== ====================================== ==========================
Layout                      DEF        Configuration                          Verdict
=========================== ========== ====================================== ==========================
Release 1.0                 bbf22dc1   ``signoff/hj_slice.toml``              SIGNOFF PASS (29)
Release 1.1                 d3d782f1   ``signoff/hj_slice_eco.toml``          SIGNOFF PASS (30)
1.2 GHz grade, base         a5d57ea1   ``signoff/hj_slice_1200.toml``         SIGNOFF PASS (30)
Release 2.1 (change)        0fd82b10   ``signoff/hj_slice_1200_eco.toml``     SIGNOFF PASS (30)
Release 3.0 (derivative)    02b14f60   ``signoff/hj_slice_compact.toml``      SIGNOFF PASS (30)
=========================== ========== ====================================== ==========================

Each run passed its record (20 of 20 items for releases 1.0 and the base, 21 of 21 for the others). The own checks gave ``checks: all passed`` on release 1.1, the base, the change and the derivative, and the floorplan check refused the derivative's layout at 52% (``FAIL utilization at the start is 63.5%, not 52% within 2 points``). The mask table read M1 to M4 and V1 to V3 as re-made by the change. The views of the four layouts were built and read back. The abstracts of the base and the change equal release 1.1's, and the derivative's keeps its pins by edge and order::

    check_lef_compare: 485 pins compared (483 signal, 2 supply), outline 217.89 BY 156.87, same outline and pins
    check_lef_compare: 485 pins compared (483 signal, 2 supply), by edge (67 west, 291 east, 125 south, 0 north),
        outline 217.89 BY 156.87 in the reference and 199.206 BY 142.29 in the candidate, same pins, on the same edges in the same order

The router's check over the whole die gave 0 markers in the router's session on all four layouts, and OpenROAD's 143, 162, 162 and 183 markers had none in common across the three cell sizes. Sign-off's timing reports of the three shipped layouts are byte for byte those of release 3.0's run, and its figures differ from that run's only in run times and folder names, so the figures of the README and the documents, read from release 3.0's run, stand for this one.

The worst paths
---------------

The release notes (section Worst paths of the shipped layouts) give the worst setup path at SS and hold path at FF of each shipped layout from this run's reports. ``make report-port-paths`` wrote the tuple ports' reports into build/hj_slice_eco/reports/port_paths, build/hj_slice_1200_eco/reports/port_paths and build/hj_slice_compact/reports/port_paths::

    report_port_paths: FF worst hold from s_tuple_tvalid to u_ingress.skid_full$_SDFF_PP0_/D, slack 39.0 ps
    report_port_paths: FF hold buffers on the net of s_tuple_tvalid: 2 (hold3871, hold3872)
    report_port_paths: FF through hold3872: hold endpoint u_ingress.skid_full$_SDFF_PP0_/D, slack 39.0 ps
    report_port_paths: FF through hold3872: hold endpoint u_ingress.s_tuple_tready$_SDFF_PP0_/D, slack 40.1 ps
    report_port_paths: FF through hold3872: hold endpoint u_ingress.tuple_valid$_SDFF_PP0_/D, slack 46.3 ps

The report reads the views' parasitics, and its hold slacks at these endpoints are 4.6 to 4.7 ps above sign-off's (34.4, 35.5 and 41.6 ps), and its setup slack at SS 4.2 ps below (36.9 against 41.1 ps), so the notes quote sign-off's slacks and take only the buffers, their endpoints and their delays from the report. Given a port that does not exist, the target fails (``report-port-paths: no line 'worst hold' for FF``).

Not run
-------

No layout was changed, and no trial of the derivative's tuple port (hold buffers at the load pins, a shorter clock path to the ingress) was run; the release notes give them as the next things to try.
