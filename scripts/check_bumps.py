# Bump sources check

import os
import sys
import tomllib

# Usage: python3 scripts/check_bumps.py signoff/kvc_top.toml build/kvc_top/bumps/sources.toml
configuration_path, plan_path = sys.argv[1:3]
with open(configuration_path, "rb") as handle:
    configuration = tomllib.load(handle)
with open(plan_path, "rb") as handle:
    plan = tomllib.load(handle)

# Compare the sign-off sources with the bumps that the power plan laid, net by net
sources = configuration.get("power", {}).get("sources", {})
failed = False
for net, points in plan["sources"].items():
    given = sorted(tuple(point) for point in sources.get(net, []))
    wanted = sorted(tuple(point) for point in points)
    if given != wanted:
        plan_name = plan_path.replace(os.getcwd() + os.sep, "")
        print(f"check_bumps: FAIL, {net} has {len(given)} sources in {configuration_path}, "
              f"the power plan {len(wanted)} in {plan_name}, {len(set(given) ^ set(wanted))} differ")
        failed = True
    else:
        print(f"check_bumps: {net} matches the power plan, {len(wanted)} feed points")
sys.exit(1 if failed else 0)
