# Registers that the ECO's RTL change reaches, as register names of the synthesized netlist.
# The replay choice, the held-queue flag of the in-flight table and the ingress head's held-place
# gate feed only the issue unit's candidate registers, which are loaded in the odd cycle.
u_issue\.candidate_(valid|replay|select\[\d+\]|slot\[\d+\]|quarter\[\d+\]|pick_hit|blocked|mark|bad|epoch)
u_table\.turn\[\d+\]
