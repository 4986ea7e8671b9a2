# fails: ^chain 1: not traced
# The 500th flip-flops of chains 0 and 1 swap their scan inputs, so each chain ends on the
# other's scan output.
import netlist_edit


def damage(netlist):
    first = netlist.chain(0)[499]
    second = netlist.chain(1)[499]
    first_net = netlist.pin(first, "SI")
    netlist.connect(first, "SI", netlist.pin(second, "SI"))
    netlist.connect(second, "SI", first_net)


netlist_edit.main(damage)
