# RUN
set pair_threads 6
