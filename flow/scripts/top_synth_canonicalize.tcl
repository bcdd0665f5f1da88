# The slang front end leaves a loop variable of the bank's body on each black
# box instance as a parameter, which the netlist readers reject. The bank has
# no parameters at this level, so it is removed.
setparam -unset slot t:rob_bank
