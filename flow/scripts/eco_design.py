import os

import odb
import openroad

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
tech = openroad.Tech()
design = openroad.Design(tech)
# The edited database: the ECO's by default, the slew repair's (route_slew.tcl) or its clean-up pass
# (route_cleanup.py) in the main flow. ECO_TAG names the files of a pass, so that a second pass keeps the first
# pass's windows and reports.
design.readDb(os.path.join(results, os.environ.get("ECO_EDIT_ODB", "5_1_eco.odb")))
tag = os.environ.get("ECO_TAG", "")


def tcl(command):
    if design.evalTclString("catch {" + command + "} eco_message") != "0":
        raise SystemExit("ECO: {} failed: {}".format(command.split()[0], design.evalTclString("set eco_message")))


# Every shape of a routed wire (wire_shapes.py), for the scripts that import this module.
from wire_shapes import wire_shapes  # noqa: E402,F401
