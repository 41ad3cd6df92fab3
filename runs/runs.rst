.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

=====================
Gianyar-EFC run table
=====================

Every flow run that decided something is listed below, with the stage it
reached and its figures. Slack is at ss_100C_1v60 unless stated. A dash
means the stage that gives the figure was not reached. Each run has a
record beside this file.

.. table:: Table 1. Runs

   ===  =======  ==================  ========  ========  ====  ===========  ===  ===========  ===========================
   Run  Commit   Stage reached       WNS (ns)  TNS (ns)  Hold  GR overflow  DRC  Cell area    Decided
   ===  =======  ==================  ========  ========  ====  ===========  ===  ===========  ===========================
   r01  2930e16  synthesis           n/a       n/a       n/a   n/a          n/a  388,974 um2  LANES = 8, outline from A
   r02  449ac4e  detailed placement  +0.71     0.00      n/a   30,697       n/a  526,138 um2  timing at placement met,
                                                                                              channels and band congested
   ===  =======  ==================  ========  ========  ====  ===========  ===  ===========  ===========================

The global route overflow of r02 is that of a trial global route of its
global placement.

The picture ``img/placed.png`` is that of r02's detailed placement, written
by ``make picture`` and reduced to 640 pixels wide with ImageMagick.
