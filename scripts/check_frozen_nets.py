import pathlib
import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: check_frozen_nets.py CONFIG CHANGED_NETS")
config_path, changed_path = sys.argv[1:3]
name = pathlib.Path(config_path).name


def give_up(message):
    print(f"FAIL frozen nets {name}: {message}")
    sys.exit(1)


# CONFIGURATION
try:
    with open(config_path, "rb") as config_file:
        config = tomllib.load(config_file)
except (OSError, tomllib.TOMLDecodeError) as error:
    give_up(f"cannot read {config_path}: {error}")
frozen = config.get("frozen")
if not isinstance(frozen, dict) or "except" not in frozen:
    give_up("no except list in the [frozen] table")
excepted = frozen["except"]
if not isinstance(excepted, list) or not all(isinstance(net, str) for net in excepted):
    give_up("the except list is not a list of net names")

# CHANGED NETS
# net, pin count and changes, tab-separated, after a header line
changed = []
try:
    lines = open(changed_path).read().splitlines()
except OSError as error:
    give_up(f"cannot read {changed_path}: {error}")
for number, line in enumerate(lines, 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 3 or not fields[0] or not fields[1].isdigit():
        give_up(f"line {number} of {changed_path} not understood: {line}")
    changed.append(fields[0])
if not changed:
    give_up(f"{changed_path} names no net")

# COMPARISON
failures = []
for label, names in (("except list", excepted), (pathlib.Path(changed_path).name, changed)):
    repeated = sorted({net for net in names if names.count(net) > 1})
    if repeated:
        failures.append(f"{len(repeated)} names twice in the {label}: {', '.join(repeated[:10])}")
missing = sorted(set(changed) - set(excepted))
extra = sorted(set(excepted) - set(changed))
if missing:
    failures.append(f"{len(missing)} changed, not in the except list: {', '.join(missing[:10])}")
if extra:
    failures.append(f"{len(extra)} in the except list, not changed: {', '.join(extra[:10])}")
for failure in failures:
    print(f"FAIL frozen nets {name}: {failure}")
if failures:
    sys.exit(1)
print(f"PASS frozen nets {name}: the except list names exactly the {len(changed)} changed nets")
