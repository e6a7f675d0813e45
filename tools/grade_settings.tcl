# the grade's placement and repairs give slack beyond the repair margin back as area; the setting is
# kept in the database, so it holds for every later step
set_opt_config -spend_slack 1
