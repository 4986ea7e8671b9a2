# fails: clock gate .*: SE is fed by constant
# One clock gate has its test enable tied low, so its flip-flops shift only while its
# functional enable happens to be high.
import netlist_edit


def damage(netlist):
    netlist.connect(netlist.instances(r"ICGx")[0], "SE", "1'b0")


netlist_edit.main(damage)
