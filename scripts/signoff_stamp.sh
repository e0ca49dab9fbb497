#!/bin/bash
# signoff_stamp.sh STEP OTHER_STEP...
#
# Prints a stamp of what a step of make signoff reads: the content of the
# tracked files it may read (their git hashes as they stand in the working
# tree, so dates do not count) and
# its recipe as make expands it. make signoff writes the stamp of each step
# that ends with status 0, and a resumed run (SIGNOFF_RESUME=1) keeps such a
# step only while its stamp is unchanged, so that a step is done again when
# the content of its inputs changes, on any commit.
#
# Files that no build step reads are left out of every stamp: the records
# (runs/, doc/, README.md), CI's own script, make signoff's record writer and
# this script. The root Makefile is left out too, since the expanded recipe
# stands for it. Build steps also leave out what only later steps read:
#   lane steps    flow/top/, flow/handoff/, eco/, tb/, tests/, signoff/pending,
#                 the top's SDCs and sign-off configurations
#   top steps     flow/handoff/, eco/, tb/, tests/, signoff/pending
#   eco builds    flow/handoff/, tb/, tests/, signoff/pending
# flow/handoff/ holds the hand-off steps' scripts, which read the final
# databases and write views beside them.
# The sign-off runs and the own checks read everything else.
set -euo pipefail
step=$1
shift
others=("$@")

common=(':!runs' ':!doc' ':!README.md' ':!.ci' ':!Makefile' ':!.gitignore'
  ':!scripts/signoff_record.py' ':!scripts/signoff_stamp.sh')
case $step in
  lane-*)
    skip=(':!flow/top' ':!flow/handoff' ':!eco' ':!tb' ':!tests' ':!signoff/pending'
      ':!constraints/zfp_top_*' ':!signoff/zfp_top*') ;;
  top-*)
    skip=(':!flow/handoff' ':!eco' ':!tb' ':!tests' ':!signoff/pending') ;;
  eco-lane|eco-lane-views|eco-top)
    skip=(':!flow/handoff' ':!tb' ':!tests' ':!signoff/pending') ;;
  *)
    skip=() ;;
esac

# the working tree's content, so that uncommitted changes count too
git ls-files --error-unmatch Makefile > /dev/null
names=$(git ls-files -- . "${common[@]}" "${skip[@]}")
files=$(paste <(echo "$names") <(echo "$names" | git hash-object --stdin-paths))
if [ -z "$files" ]; then
  echo "signoff_stamp: no tracked files for $step" >&2
  exit 1
fi
# The recipe as make expands it, every line printed (-n) and none of the
# steps it names rebuilt (-o), with the sub-makes printed but not run. A
# step that reads another step's files prints only the recipes whose files
# are there (-k, make's complaints left out); it is stamped when it ends and
# compared on a resumed run, when those files are there both times.
omit=()
for other in "${others[@]}"; do
  [ "$other" = "$step" ] || omit+=(-o "$other")
done
recipe=$(make --no-print-directory -nBk MAKE=true "$step" "${omit[@]}" 2> /dev/null || true)
if [ -z "$recipe" ]; then
  echo "signoff_stamp: make prints no recipe for $step" >&2
  exit 1
fi
{
  echo "step $step"
  echo "$files"
  echo "$recipe"
} | sha256sum | cut -d' ' -f1
