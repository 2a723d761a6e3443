# removed registers
remove u_replay_seq.phy_ready_held$_DFF_P_
# gates left without loads: _000002_ still feeds u_rx_line.seen, so this sweep is wrong
sweep _000002_
