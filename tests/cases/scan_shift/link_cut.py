# fails: ^chain 2: not traced
# The scan input of the thousandth flip-flop of chain 2 is tied low, so the chain breaks there.
import netlist_edit


def damage(netlist):
    netlist.connect(netlist.chain(2)[999], "SI", "1'b0")


netlist_edit.main(damage)
