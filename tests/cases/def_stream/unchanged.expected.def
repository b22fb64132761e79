short_end.def