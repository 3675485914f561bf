#!/usr/bin/env bash
# Top ECO stage runner
# Runs the OpenROAD command given (eco.tcl) and again, from the stage's own
# resume database, for as long as it exits with status 3: eco.tcl asks for a
# new session before each further routing round, because the router keeps its
# own copy of the database within a session. eco.tcl bounds the rounds; the
# limit here only stops a loop that eco.tcl failed to end.
set -uo pipefail

stage=${ECO_STAGE:?eco_run: ECO_STAGE unset}
build=${BUILD_DIR:?eco_run: BUILD_DIR unset}
resume_db=$build/${stage}_resume.odb
resume_state=$build/${stage}_resume.tcl
rm -f "$resume_db" "$resume_state"

export ECO_RESUME=0
for session in 1 2 3 4 5 6 7 8 9 10 11 12; do
    status=0
    "$@" || status=$?
    if [ $status -ne 3 ]; then
        [ $status -eq 0 ] && rm -f "$resume_db" "$resume_state"
        exit $status
    fi
    if [ ! -s "$resume_db" ] || [ ! -s "$resume_state" ]; then
        echo "eco_run: $stage asked to resume without $resume_db and $resume_state" >&2
        exit 1
    fi
    echo "eco_run: $stage resumes in session $((session + 1))"
    export ECO_RESUME=1
done
echo "eco_run: $stage still asked to resume after $session sessions" >&2
exit 1
