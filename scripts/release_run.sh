#!/bin/bash
# Release run of one commit from a clean clone: the lock, make signoff, signoff run --release of
# each configuration (RELEASE_CONFIGS, by default both levels), the hand-off
# and its MANIFEST. The release runs' record check compares their
# figures with the committed runs/signoff.csv; sign-off refuses --record together with --release.
#
#   scripts/release_run.sh COMMIT [THREADS]
#
# The clone is made in the parent folder of this checkout, as release-COMMIT. Sign-off's lock
# check compares the project with the lock that lies beside the project's own folder, so a
# clone made anywhere else (under /var/cache, say) has no lock beside it, and its lock check
# reads "not applicable" instead of PASS. The clone's build/ is a link to a folder under
# RELEASE_CACHE (default /var/cache/draba-cqm), as for the working checkout. Each step's log
# and the time it took go to RELEASE_CACHE/release-COMMIT/logs.
set -u
if [ $# -lt 1 ]; then
  echo "usage: $0 COMMIT [THREADS]" >&2
  exit 2
fi
commit=$1
threads=${2:-8}
here=$(git rev-parse --show-toplevel) || exit 1
full=$(git -C "$here" rev-parse --verify "$commit^{commit}") || exit 1
short=${full:0:7}
clone=$(dirname "$here")/release-$short
cache=${RELEASE_CACHE:-/var/cache/draba-cqm}/release-$short
logs=$cache/logs

rm -rf "$clone" "$cache"
mkdir -p "$cache/build" "$logs"
git clone -q "$here" "$clone" || exit 1
cd "$clone" || exit 1
git checkout -q "$full" || exit 1
ln -s "$cache/build" build
echo "release run of $full in $clone" | tee "$logs/times.txt"

failed=0
step() {
  local name=$1
  shift
  local start=$(date +%s)
  "$@" > "$logs/$name.log" 2>&1
  local rc=$?
  [ $rc -eq 0 ] || failed=1
  echo "$name: exit $rc in $(( $(date +%s) - start )) s, $(tail -n 1 "$logs/$name.log")" | tee -a "$logs/times.txt"
}

step lock signoff lock
step signoff make signoff THREADS=$threads
for config in ${RELEASE_CONFIGS:-cqm_port draba_cqm}; do
  step release_$config signoff run signoff/$config.toml --release -j $threads --out build/signoff_release/$config
done
step handoff make ${RELEASE_HANDOFF:-handoff} THREADS=$threads
step manifest bash -c "cd ${RELEASE_HANDOFF_DIR:-build/handoff} && sha256sum -c MANIFEST"
exit $failed
