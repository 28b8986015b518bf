#!/bin/bash
# ============================================================================
# eco_stage.sh
# ECO pass with routing retries in new sessions
# ============================================================================

# The arguments are the OpenROAD command line, ending in eco.tcl. When the
# router stops on a pin without an access point (DRT-1231), the script
# exits with status 75 and names the pin's net in the list below. Each
# retry then routes from the pass's snapshot in a session of its own, so
# that the stopped session's memory is freed first. The list manager's
# ECO of run 52 held 23 GB in the stopped session and 17 GB in its retry,
# and the two together were ended by the kernel for want of memory.
set -u

eco_to=${ECO_TO:-5_3_eco}
net_list=$BUILD_DIR/${eco_to}_unrouted_nets.txt
rm -f "$net_list"

"$@"
status=$?

retry_script=$(dirname "${@: -1}")/eco_retry.tcl
retries=0
while [ $status -eq 75 ] && [ $retries -lt 8 ]; do
  retries=$((retries + 1))
  echo "Retry $retries from the snapshot without the wires of $(wc -l < "$net_list") nets: $(head -n 8 "$net_list" | tr '\n' ' ')"
  "${@:1:$#-1}" "$retry_script"
  status=$?
done

exit $status
