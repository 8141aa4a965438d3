# Flip-flops kept apart in synthesis

# Every flip-flop gets the keep attribute, because opt_merge otherwise folds
# registers whose inputs turn out equal (read_replica[0] and read_cycle[0] in
# u_seq, for one) and the proof against the RTL finds no partner for the one
# removed. Bits whose outputs synthesis finds unused stay as well.
setattr -set keep 1 t:\$*dff*
