# ============================================================================
# splice_sources.py
# Replace the generated feed points in the sign-off configuration
# ============================================================================

import sys

config_path, fragment_path = sys.argv[1], sys.argv[2]
lines = open(config_path).read().split("\n")
start = lines.index("[power]") + 1
fragment = open(fragment_path).read().rstrip("\n").split("\n")
open(config_path, "w").write("\n".join(lines[:start] + fragment) + "\n")
