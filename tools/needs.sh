#!/usr/bin/env bash
# What the Makefile's top targets use, checked before their first step: the programs on the PATH, the Python
# modules of the two interpreters, and the layout flow's Makefile. Prints one line for each missing item and
# exits 1 if there is any; prints nothing and exits 0 when all is there. Called by the Makefile at parse time:
#   PLOT_PYTHON=... PYTHON_EXE=... FLOW_HOME=... LAYOUT_TOOL=... tools/needs.sh signoff|handoff ...
set -u

: "${PLOT_PYTHON:?}" "${PYTHON_EXE:?}" "${FLOW_HOME:?}" "${LAYOUT_TOOL:?}"
[ $# -gt 0 ] || { echo "tools/needs.sh: name a target (signoff or handoff)"; exit 2; }

# Both targets build the routed block first: synthesis (gatesyn), the ORFS make flow run by laypnr, the GDS merge
# in KLayout, the content keys (sha256sum) and the flow's Tcl, Perl and Python helpers.
programs=(make bash perl sha256sum tclsh python3 klayout gatesyn "$LAYOUT_TOOL")
modules=()
files=("$FLOW_HOME/Makefile")
for target in "$@"; do
  case "$target" in
    # make signoff: the sign-off command, the final-netlist simulations (poppy) and the IR maps (matplotlib)
    signoff) programs+=(signoff poppy)
             modules+=("$PLOT_PYTHON:matplotlib" "$PLOT_PYTHON:matplotlib.pyplot" "$PLOT_PYTHON:numpy") ;;
    # make handoff: the read-backs in openroad, the stage times (/usr/bin/time) and the GDS merge and check in
    # the klayout Python module
    handoff) programs+=(openroad /usr/bin/time)
             modules+=("$PYTHON_EXE:klayout.db") ;;
    *) echo "tools/needs.sh: unknown target $target"; exit 2 ;;
  esac
done

missing=0
declare -A seen
for program in "${programs[@]}"; do
  [ -n "${seen[p:$program]:-}" ] && continue
  seen[p:$program]=1
  command -v "$program" > /dev/null 2>&1 || { echo "program $program"; missing=1; }
done
for item in "${modules[@]}"; do
  [ -n "${seen[m:$item]:-}" ] && continue
  seen[m:$item]=1
  python="${item%:*}"
  module="${item##*:}"
  if ! command -v "$python" > /dev/null 2>&1; then
    [ -z "${seen[p:$python]:-}" ] && echo "program $python (for its Python modules)"
    seen[p:$python]=1
    missing=1
  elif ! env MPLBACKEND=Agg "$python" -c "import $module" > /dev/null 2>&1; then
    echo "Python module $module of $python"
    missing=1
  fi
done
for file in "${files[@]}"; do
  [ -f "$file" ] || { echo "file $file"; missing=1; }
done
exit $missing
