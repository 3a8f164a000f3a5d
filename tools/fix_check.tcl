# the fix's spliced layout: the router counts the violations of every net as
# it stands and routes nothing
detailed_route -check_only -output_drc $::env(FIX_CHECK_DRC) -verbose 1
