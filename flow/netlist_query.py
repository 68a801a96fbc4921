"""Netlist queries shared by the scan stitcher and the floorplan check."""


def clock_source(inst):
    """The block port at the root of a flop's clock, through clock gates, buffers and inverters."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inputs = [term for term in drivers[0].getInst().getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in ("CLK", "A")]
        if len(inputs) != 1:
            return None
        iterm = inputs[0]
    return None
