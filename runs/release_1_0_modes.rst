Release 1.0: timing by mode and corner
======================================

These figures are taken from ``report.json`` and the ``setup.rpt`` and
``hold.rpt`` files of the ``--release`` sign-off run of release 1.0 (commit
``63696dd``, variant ``base_eco_eco``, the run recorded in
``runs/release_1_0.rst``). Each line gives the worst slack of the mode at the
corner and the path that sets it. The README's per-mode figures come from
this table.

.. table:: Worst slack by mode and corner, release 1.0 (ns)

   ======== =============== ======== ======= ================================================================
   Mode     Corner          Setup    Hold    Worst path (setup, then hold)
   ======== =============== ======== ======= ================================================================
   func     slow_1p08V_125C  0.117    0.143  ``u_bank_8.u_mem.u_sram`` to ``host_dout_q[29]``;
                                             ``u_lane[7].u_mac.operand_q[13]`` to ``g_entry[3].value_q[13]``
   func     typ_1p20V_25C    1.278    0.107  ``cen_valid`` to ``u_cen.link_valid_q``; as slow
   func     fast_1p32V_m40C  1.837    0.059  ``cen_valid`` to ``u_cen.link_valid_q``;
                                             ``u_lane[7].u_mac.g_entry[5].value_q[5]`` to ``product_q[24]``
   bist     slow_1p08V_125C  0.117    0.143  as func
   bist     typ_1p20V_25C    1.278    0.107  as func
   bist     fast_1p32V_m40C  1.837    0.059  as func
   shift    slow_1p08V_125C  1.047    0.143  ``u_tap.tdo`` to ``tdo``; as func
   shift    typ_1p20V_25C    1.180    0.095  ``u_tap.tdo`` to ``tdo``; ``u_streamer.mir_data[10]`` to ``mir_data[10]``
   shift    fast_1p32V_m40C  1.255    0.033  ``u_tap.tdo`` to ``tdo``; ``u_streamer.mir_data[10]`` to ``mir_data[10]``
   capture  slow_1p08V_125C  1.047    0.143  as shift
   capture  typ_1p20V_25C    1.180    0.095  as shift
   capture  fast_1p32V_m40C  1.255    0.033  as shift
   ======== =============== ======== ======= ================================================================

The block's figures are the worst of these: setup +0.117 ns (``func`` and
``bist``, slow corner, a bank read into the host capture) and hold +0.033 ns
(``shift`` and ``capture``, fast corner, a mirror output against the 0 ns
minimum of its scan budget). In ``shift`` and ``capture`` the worst setup
slack is +1.047 ns, at ``tdo`` from the falling-edge TAP register, which has
half a ``scan_clk`` period before the 40% output budget. In ``func`` and
``bist`` the worst hold slack is +0.059 ns.

These runs held ``scan_en`` constant in every mode and timed the port B read
of ``u_cmd`` in ``bist`` as a ``pix_clk`` to ``clk`` crossing. Both were
changed for release 1.1 (``runs/release_1_1.rst``).
