# Flip-flops kept apart in synthesis

# Every flip-flop gets the keep attribute, because opt_merge otherwise folds
# registers whose inputs turn out equal, and the proof against the RTL then
# finds no partner for the one removed. Bits whose outputs synthesis finds
# unused stay as well, as flip-flops without a load.
setattr -set keep 1 t:\$*dff*
