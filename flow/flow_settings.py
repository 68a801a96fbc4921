"""Stage settings read from the flow's Tcl settings files inside an OpenROAD Python session."""


class Settings:
    def __init__(self, design, *files):
        self.design = design
        for path in files:
            design.evalTclString(f"source {path}")

    def text(self, name):
        return self.design.evalTclString(f"set {name}").strip()

    def number(self, name):
        return float(self.text(name))

    def words(self, name):
        return self.text(name).split()

    def table(self, name):
        """A Tcl dict of name to list, as a Python dict."""
        keys = self.design.evalTclString(f"dict keys ${name}").split()
        return {key: self.design.evalTclString(f"dict get ${name} {key}").split() for key in keys}
