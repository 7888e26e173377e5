# laypnr settings for the top's repairs

# Leave out the cures of nets that switching neighbours might throw, which no limit asks for and
# sign-off does not time. The setting stays in the database for the later stages.
set_signoff_parts -noise_cures 0
