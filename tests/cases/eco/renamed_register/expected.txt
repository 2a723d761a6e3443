registers outside u_replay_seq appear, disappear or are renamed
