# Cut the abstract at its obstructions, before the macro and the library end
/^  OBS/,$d
