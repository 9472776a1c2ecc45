# ==============================================================================
# cones.txt
# Offset persistence mapped onto the 2x2 derivative's spare cells
# ==============================================================================
#
# Nets are those of the derivative's routed netlist (release 1.4). A cell's
# output is a new net named on its line, or for a flop the spare's own Q net,
# which other lines name as @CELL. scripts/offset_changes.py picks a spare for
# each cell and writes the change list. The proof of the whole is the
# equivalence of the ECO netlist with the patched RTL. Cells take their
# spares in the order of this file, so the cells on late paths come first,
# and a cell marked late weighs more when the spares are swapped.

# ------------------------------------------------------------------------------
# Combiner: run count
# ------------------------------------------------------------------------------

# u_combiner._0267_ is the onset run's count condition, low while the alarm
# is high. With the alarm high, HOLD set, the run short of ONSET and a
# chained score in, the offset run takes its place: the frame counts if its
# total is below THR_OFF. u_combiner._0333_ and _0399_ together are total >=
# THR_OFF while the alarm is high. net1409 is the chained score's valid
# inverted. net4705 is the combiner's reset one buffer ahead of net4706,
# which the onset condition reads, because the reset port's budget leaves
# that buffer's 0.4 ns short.
cell    run_low      nor2    eco_run_low      A=u_combiner._0333_ B=u_combiner._0399_ late
cell    run_next     mux2    eco_run_next     A0=eco_run_low A1=u_combiner._0267_ S=eco_run_offset_n late
rewire  u_combiner._2859_    B2               eco_run_next
rewire  u_combiner._2860_    B_N              eco_run_next
rewire  u_combiner._5150_    B2               eco_run_next
rewire  u_combiner._5152_    B2               eco_run_next
cell    run_valid    nor2    eco_run_valid    A=net1409 B=net4705 late
cell    run_offset   nor2    eco_run_offset   A=eco_alarm_run B=u_combiner._0265_
cell    run_offset_n nand2   eco_run_offset_n A=eco_run_offset B=eco_run_valid late

# ------------------------------------------------------------------------------
# Combiner: the frame's HOLD
# ------------------------------------------------------------------------------

# _0637_ is u_band3's chain address bit 5, unread until now. net2006 loads
# the frame's ONSET from the thresholds beat, through two inverters to
# net2008, which has no fanout left.
flop    cmb_beat     sdff    u_combiner.beat_hold   D=_0637_
cell    cmb_load     mux2    eco_cmb_load     A0=@cmb_hold A1=@cmb_beat S=net2006
flop    cmb_hold     sdff    u_combiner.hold  D=eco_cmb_load

# ------------------------------------------------------------------------------
# Combiner: alarm
# ------------------------------------------------------------------------------

# u_combiner._0264_ is the run's shortfall (R + 1 below max(ONSET, 1)) and
# u_combiner._0265_ the alarm inverted. remap6186 passes the alarm's low
# state to the rule's THR_OFF term, and with the alarm high and HOLD set, an
# unfinished run now passes it too, which keeps the alarm.
cell    alarm_run    nand2   eco_alarm_run    A=@cmb_hold B=u_combiner._0264_
cell    alarm_keep   nand2   eco_alarm_keep   A=u_combiner.alarm B=eco_alarm_run
rewire  remap6186            A                eco_alarm_keep

# ------------------------------------------------------------------------------
# Configuration: HOLD in ONSET bit 4
# ------------------------------------------------------------------------------

# The onset bits load through u_config._0508_ (write, not reset) and keep
# through u_config._0507_ (no write, not reset), so the reset is in the data.
cell    cfg_write    nand2   eco_cfg_write    A=_0254_ B=u_config._0508_
cell    cfg_keep     nand2   eco_cfg_keep     A=@cfg_hold B=u_config._0507_
cell    cfg_next     nand2   eco_cfg_next     A=eco_cfg_write B=eco_cfg_keep
flop    cfg_hold     sdff    u_config.hold    D=eco_cfg_next

# Read-back: u_config._0097_ selects ONSET in bits [3:0]. Bit 4's register
# terms meet in u_config._0968_, whose input D takes one more term.
cell    cfg_term_n   inv     eco_cfg_term_n   A=u_config._0293_
cell    cfg_term     a21oi   eco_cfg_term     A1=u_config._0097_ A2=@cfg_hold B1=eco_cfg_term_n
rewire  u_config._0968_      D                eco_cfg_term

# ------------------------------------------------------------------------------
# Chain transmitter: HOLD in address bit 5 of the thresholds beat
# ------------------------------------------------------------------------------

# u_chain_tx._0023_ is low for the thresholds beat (net2227, its inverse,
# selects ONSET for bit 1 but has no fanout left). Bit 5 of that beat was 0,
# so the term is added to u_chain_tx._0533_. @cfg_hold_n is the HOLD flop's
# inverted output.
cell    tx_select    nor2    eco_tx_select    A=u_chain_tx._0023_ B=@cfg_hold_n
cell    tx_term_n    inv     eco_tx_term_n    A=u_chain_tx._0255_
cell    tx_term      nor2    eco_tx_term      A=eco_tx_select B=eco_tx_term_n
rewire  u_chain_tx._0533_    B1               eco_tx_term
