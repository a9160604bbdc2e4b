Flat timing 4
=============

``make flat-timing`` and ``make port-budgets`` on the top of run ``ermera_cls_route_6`` and the
partition of ``cls_pipe_signoff_2``, with the sessions of ``flat_timing_3`` (no library copies).
Both pass.

.. code-block:: text

   mode   corner check   WNS ps  TNS ps  endpoints  timed  worst path
   func   slow   setup     11.5     0.0      52158  52014  cfg_in_data[45] -> u_decoder.port_data[45]$_DFF_P_/D
   func   fast   hold       9.4     0.0      52158  52013  g_port[6].key_word[23]$_DFF_P_/QN -> g_port[6].key_word[35]$_DFF_P_/SI
   shift  slow   setup    248.0     0.0      52158  52158  rst_n -> u_reset_sync.first_stage_n$_DFF_P_/D
   shift  fast   hold       9.4     0.0      52158  52157  g_port[6].key_word[23]$_DFF_P_/QN -> g_port[6].key_word[35]$_DFF_P_/SI

The worst setup path in functional mode now runs from ``cfg_in_data`` into its port register, with
no logic between, where before it ran from ``cfg_out_ready`` through the decoder (+16.1 ps,
``flat_timing_2``). Its 11.5 ps are the input budget of 455 ps less the hold buffers that the
flow put on the short input wire, against 5% OCV on about 300 ps of clock insertion at FF. Inside
the partitions the worst setup slack is +75.9 ps and the worst hold slack +10.8 ps at every copy.

Every partition port budget holds at all eight copies (``build/budgets/port_budgets.txt``). The
worst margins are +32.8 ps (input max, ``u_pipe7``), +44.1 ps (input min), +218.3 ps (output
max), +43.6 ps (output min), +2.7 fF (load, ``u_pipe6/cfg_rsp_valid``) and +10.1 ps (transition
at FF).
