# Coverage exclusions of the top, for code that no input can reach

[[coverage.exclude]]
module = "pac_slice_filldrain"
text = ["end else if (miss_job) begin"]
reason = "A drain job starts only on the slot that the registered directory scan found dirty in the closed epoch. Nothing cleans that slot before the job's lookup, because only the engine fills or writes back a slot and it is busy with this job, a dirty mark only sets dirty, and the epoch does not move while the slice drains."
