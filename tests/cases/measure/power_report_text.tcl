# Bad input for shift power: report_power prints its text table whatever format is asked
rename ::sta::report_power ::sta::report_power_table
proc ::sta::report_power {args} {
    ::sta::report_power_table
}
