# ----------------------------------------------------------------------------
# views_case.sh
# Shared steps of the bad-view cases
# ----------------------------------------------------------------------------

# Sourced by each tests/cases/views_*.sh case. The case copies the good
# views as symlinks, breaks one input, and calls expect_failures with the
# items of scripts/read_views.tcl that must fail, and only those.

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

good_views=$(realpath -m "${VIEWS_DIR:-build/views}")
good_results=$(realpath -m "${FLOW_RESULTS:-build/flow/results/asap7/usrx/base}")
work=${VIEWS_WORK:-${TMPDIR:-/tmp}/views_work}
case_name=$(basename "$0" .sh)
case_dir=$work/$case_name

# Views as symlinks
copy_views() {
  rm -rf "$case_dir"
  mkdir -p "$case_dir/views"
  local view
  for view in usrx.gds usrx.lef usrx_ss.lib usrx_ff.lib usrx.v usrx.spef usrx_func.sdc usrx_shift.sdc; do
    [ -f "$good_views/$view" ] || { echo "$case_name: no good view $good_views/$view"; exit 1; }
    ln -s "$good_views/$view" "$case_dir/views/$view"
  done
  views=$case_dir/views
  results=$good_results
}

# Replaces a symlink by a file that the case may edit.
own_copy() {
  local file=$1
  cp --remove-destination "$(realpath "$file")" "$file"
}

# The read must exit non-zero and fail exactly the items named.
expect_failures() {
  local log=$case_dir/read_views.log
  VIEWS_DIR=$views FLOW_RESULTS=$results VIEWS_RUN=$case_name \
    openroad -no_splash -threads "${VIEWS_THREADS:-2}" -exit scripts/read_views.tcl > "$log" 2>&1
  local status=$?
  local failed expected
  failed=$(grep -E '^FAIL ' "$log" | cut -c6-27 | sed 's/ *$//' | sort -u)
  expected=$(printf '%s\n' "$@" | sort -u)
  grep -E '^FAIL ' "$log"
  if [ "$status" -ne 0 ] && [ "$failed" = "$expected" ]; then
    echo "$case_name: fails as it must"
    exit 0
  fi
  echo "$case_name: exit $status, failed '$(echo $failed)', expected '$(echo $expected)', see $log"
  exit 1
}
