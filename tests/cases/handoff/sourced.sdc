# Lane constraints that still read the project's own files

source constraints/bfe_lane.func.sdc
