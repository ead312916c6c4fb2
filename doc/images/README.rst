Layout pictures
===============

These pictures are generated and committed so that the layout can be seen
without a build.

================================ =============================================== ======================================================
Picture                          Run                                             Generator
================================ =============================================== ======================================================
``cov_slice_placed.png``         run s2, placed slice                            ``make slice-image``, ``flow/common/layout_image.py``
``savory_cov_placed.png``        run t1, placed top                              ``make top-image``, ``flow/savory_cov/image.py``
``cov_slice_routed.png``         run s12, routed slice, M5 and M6 drawn          ``make slice-final``, ``flow/common/layout_image.py``
``savory_cov_routed.png``        run t16, routed top on the routed slice's views ``make top-final-image``, ``flow/savory_cov/image.py``
``savory_cov_routed_centre.png`` run t16, centre of the strip                    ``make top-final-image``, ``flow/savory_cov/image.py``
================================ =============================================== ======================================================

The slice's routed picture comes from release run 1.1 (run s12) and is the
same file byte for byte as run s11's. The top's two come from run t16, the
top of release 1.2, drawn by ``make top-final-image``; at this scale the
whole-die picture is the same file as run t13's.
