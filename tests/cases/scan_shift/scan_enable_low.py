# fails: ^chain 3: .*FAIL$
# One flip-flop of chain 3 has its scan enable tied low, so it captures its functional input
# while the chain shifts. The chain still traces; only the simulation can see this.
import netlist_edit


def damage(netlist):
    netlist.connect(netlist.chain(3)[1999], "SE", "1'b0")


netlist_edit.main(damage)
