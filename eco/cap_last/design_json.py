"""Cap stream last-beat flag: design description of the patched copy"""
import json
import sys

# Point the RTL, bench, cases, specification and model at the copy; the
# constraints and flow settings stay the project's. The bench runs from the
# project's root, so it is told where the copy's cases are.
source, target, prefix = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [f"{prefix}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{prefix}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{prefix}/{path}" for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{args} +cases={prefix}/tests/cases/" for args in design["bench"]["plusargs"]]
design["spec"] = f"{prefix}/{design['spec']}"
design["model"] = f"{prefix}/{design['model']}"
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"design_json: {target} names {len(design['files'])} RTL files under {prefix}")
