# ----------------------------------------------------------------------------
# text_file.tcl  Whole-file reading for the flat timing scripts
# ----------------------------------------------------------------------------

# A missing file stops the calling script with an error, so that no check
# reads an absent input as an empty one.
proc read_text {file} {
  if {![file readable $file]} {
    error "missing input $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}
