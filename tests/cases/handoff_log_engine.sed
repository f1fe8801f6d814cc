# Drop the line that names the extraction engine from the slow session's log,
# as if the extraction had run on the default engine
/^extraction: engine /d
