#!/usr/bin/env bash
# ==============================================================
# check_tools.sh   Fails when a tool of the flow is missing
# ==============================================================
set -euo pipefail

for tool in signoff gatesyn laypnr poppy eqcheck yosys verilator openroad make python3; do
    command -v "$tool" > /dev/null || { echo "tools: $tool is not installed"; exit 1; }
done
[ -d "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7" ] || { echo "tools: the ASAP7 platform is missing"; exit 1; }
echo "tools: all present"
