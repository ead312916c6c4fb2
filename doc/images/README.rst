Layout pictures
===============

These pictures are generated and committed so that the layout can be seen
without a build.

================================ =============================================== ======================================================
Picture                          Run                                             Generator
================================ =============================================== ======================================================
``cov_slice_placed.png``         run s2, placed slice                            ``make slice-image``, ``flow/common/layout_image.py``
``savory_cov_placed.png``        run t1, placed top                              ``make top-image``, ``flow/savory_cov/image.py``
``cov_slice_routed.png``         run s10, routed slice, M5 and M6 drawn          ``make slice-final``, ``flow/common/layout_image.py``
``savory_cov_routed.png``        run t10, routed top on the routed slice's views ``make top-final-image``, ``flow/savory_cov/image.py``
``savory_cov_routed_centre.png`` run t10, centre of the strip                    ``make top-final-image``, ``flow/savory_cov/image.py``
================================ =============================================== ======================================================

The routed pictures of the release run (runs s10 and t10) are the same
files byte for byte as those of runs s9b and t9.
